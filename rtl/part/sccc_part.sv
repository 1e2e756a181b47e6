module sccc_part
  import sccc_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  input  logic [1:0]  part_id,
  input  logic        llrw_valid,
  output logic        llrw_ready,
  input  logic [LLRW_CHUNK_W-1:0] llrw_data,
  output logic        inr_valid,
  output logic [8:0]  inr_addr,
  output logic [4:0]  inr_tag,
  input  logic        inr_rvalid,
  input  logic [4:0]  inr_rtag,
  input  logic [15:0] inr_rdata,
  output logic        inw_valid,
  output logic [8:0]  inw_addr,
  output logic [15:0] inw_data,
  output logic        otr_valid,
  output logic [10:0] otr_step,
  input  logic        otr_rvalid,
  input  logic [4:0]  otr_rtag,
  input  logic [10:0] otr_raddr,
  input  logic [15:0] otr_rdata,
  output logic        otw_valid,
  output logic [10:0] otw_addr,
  output logic [15:0] otw_data,
  output logic        nii_valid,
  output logic [NII_CHUNK_W-1:0] nii_data,
  input  logic        nii_in_valid,
  input  logic [NII_CHUNK_W-1:0] nii_in_data,
  output logic        hd_valid,
  output logic [HD_CHUNK_W-1:0] hd_data,
  input  logic        fc_run,
  input  logic        fc_adv,
  input  logic        fc_start,
  input  logic        fc_parity,
  input  logic        fc_final,
  output logic        fc_stat_valid,
  output logic [STAT_CHUNK_W-1:0] fc_stat_data,
  input  logic        cfg_valid,
  input  logic [CFG_CHUNK_W-1:0] cfg_data,
  output logic        cfg_rvalid,
  output logic [CFG_CHUNK_W-1:0] cfg_rdata
);

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // run and advance on the free clock, everything of the decode pipeline behind the gates
  logic run;
  logic adv;
  logic step_valid;
  logic run_clk;
  logic step_clk;
  logic test_enable;

  // advance holds while frozen, like the top register that drives it, so no step is lost or repeated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      adv <= 1'b0;
    end else begin
      run <= fc_run;
      if (run) begin
        adv <= fc_adv;
      end
    end
  end

  assign step_valid = run && adv;
  assign test_enable = scan_en || test_mode;

  // both gated clocks also run during reset, so the asynchronous reset of
  // every register behind them is seen even without a falling reset edge
  sccc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run || !rst_n),
    .test_enable (test_enable),
    .gclk        (run_clk)
  );

  sccc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_valid || !rst_n),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  // frame control and read response inputs
  logic        start;
  logic        parity;
  logic        final_iteration;
  logic        inner_resp_valid;
  logic [4:0]  inner_resp_tag;
  logic [15:0] inner_resp_data;
  logic        outer_resp_valid;
  logic [4:0]  outer_resp_tag;
  logic [10:0] outer_resp_addr;
  logic [15:0] outer_resp_data;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      parity <= 1'b0;
      final_iteration <= 1'b0;
      inner_resp_valid <= 1'b0;
      outer_resp_valid <= 1'b0;
    end else begin
      start <= fc_start;
      parity <= fc_parity;
      final_iteration <= fc_final;
      inner_resp_valid <= inr_rvalid;
      outer_resp_valid <= otr_rvalid;
    end
  end

  always_ff @(posedge run_clk) begin
    if (inr_rvalid) begin
      inner_resp_tag <= inr_rtag;
      inner_resp_data <= inr_rdata;
    end
    if (otr_rvalid) begin
      outer_resp_tag <= otr_rtag;
      outer_resp_addr <= otr_raddr;
      outer_resp_data <= otr_rdata;
    end
  end

  logic checks_off;

  assign checks_off = !rst_n;

  // window sequencer
  logic [4:0]  step;
  logic        slot_odd;
  logic [3:0]  fwd_window;
  logic [3:0]  next_window;
  logic [3:0]  bwd_window;
  logic        read_valid;
  logic [8:0]  read_step;
  logic [4:0]  fetch_mod;
  logic [4:0]  prior_index;
  logic [4:0]  reverse_index;
  logic        fwd_valid;
  logic        fwd_next_valid;
  logic        bwd_valid;
  logic [7:0]  bwd_slot;
  logic [1:0]  inner_alpha_init;
  logic        outer_alpha_init;
  logic        inner_beta_init;
  logic        outer_beta_init;
  logic        last_iteration;
  logic [3:0]  iterations;
  logic        decoding;
  logic        next_slot_valid;

  sccc_part_seq u_seq (
    .step_clk         (step_clk),
    .rst_n            (rst_n),
    .part_id          (part_id),
    .frame_start      (start),
    .final_iteration  (final_iteration),
    .step             (step),
    .slot_odd         (slot_odd),
    .fwd_window       (fwd_window),
    .next_window      (next_window),
    .bwd_window       (bwd_window),
    .read_valid       (read_valid),
    .read_step        (read_step),
    .fetch_mod        (fetch_mod),
    .prior_index      (prior_index),
    .reverse_index    (reverse_index),
    .fwd_valid        (fwd_valid),
    .fwd_next_valid   (fwd_next_valid),
    .bwd_valid        (bwd_valid),
    .bwd_slot         (bwd_slot),
    .inner_alpha_init (inner_alpha_init),
    .outer_alpha_init (outer_alpha_init),
    .inner_beta_init  (inner_beta_init),
    .outer_beta_init  (outer_beta_init),
    .last_iteration   (last_iteration),
    .iterations       (iterations),
    .decoding         (decoding),
    .next_slot_valid  (next_slot_valid)
  );

  // boundary values in; the last ones of a frame can arrive after its end, when no step uses
  // them, and are dropped then so that they never land in the next frame's half
  logic                  bound_word_valid;
  logic [NII_WORD_W-1:0] bound_word;
  logic                  bound_valid;
  logic                  bound_kind;
  logic [3:0]            bound_window;
  logic [47:0]           bound_value;
  logic                  bound_receiver_clk;
  logic                  bound_receiver_enable;
  logic                  bound_receiver_busy;

  // receivers and senders are clocked only while they move a word
  assign bound_receiver_enable = !rst_n || (run && (nii_in_valid || bound_receiver_busy));

  sccc_clock_gate u_bound_receiver_gate (
    .clk         (clk),
    .enable      (bound_receiver_enable),
    .test_enable (test_enable),
    .gclk        (bound_receiver_clk)
  );

  sccc_deserializer #(
    .WORD_W  (NII_WORD_W),
    .CHUNK_W (NII_CHUNK_W)
  ) u_bound_receiver (
    .clk        (bound_receiver_clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .valid      (nii_in_valid),
    .data       (nii_in_data),
    .word_valid (bound_word_valid),
    .word       (bound_word),
    .busy       (bound_receiver_busy)
  );

`ifndef SYNTHESIS
  a_bound_receiver_gate: assert property (@(posedge clk) disable iff (checks_off)
      run && !bound_receiver_enable |-> !nii_in_valid && !u_bound_receiver.valid_in)
    else $error("boundary receiver clock gate shut while a chunk is pending");
`endif

  assign bound_valid = bound_word_valid && decoding;
  assign bound_kind = bound_word[0];
  assign bound_window = bound_word[6:3];
  assign bound_value = bound_word[54:7];

  a_bound_target: assert property (@(posedge run_clk) disable iff (checks_off) !bound_word_valid || bound_word[2:1] == part_id)
    else $error("boundary value for a window of another partition");

  // llr half being decoded, the first frame after reset decodes half 0. BIST leaves it, as it leaves the top's
  // load half and frame parity.
  logic active_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b1;
    end else if (step_valid && start) begin
      active_half <= !active_half;
    end
  end

  // llr macro
  logic        llr_enable;
  logic        llr_write;
  logic        llr_read;
  logic [7:0]  llr_addr;
  logic [63:0] llr_wdata;
  logic [63:0] llr_mask;
  logic [63:0] llr_rdata;
  logic [11:0] fwd_pair;
  logic [11:0] bwd_pair;
  logic [47:0] alpha_bound;
  logic [47:0] beta_bound;

  sccc_part_llr u_llr (
    .clk          (clk),
    .run_clk      (run_clk),
    .step_clk     (step_clk),
    .rst_n        (rst_n),
    .run          (run),
    .step_valid   (step_valid),
    .frame_start  (start),
    .step         (step),
    .fwd_window   (fwd_window),
    .next_window  (next_window),
    .bwd_window   (bwd_window),
    .active_half  (active_half),
    .llrw_valid   (llrw_valid),
    .llrw_ready   (llrw_ready),
    .llrw_data    (llrw_data),
    .bound_valid  (bound_valid),
    .bound_kind   (bound_kind),
    .bound_window (bound_window),
    .bound_value  (bound_value),
    .alpha_used   (next_slot_valid && (inner_alpha_init == 2'd1 || outer_alpha_init)),
    .beta_used    (fwd_valid && (inner_beta_init || outer_beta_init)),
    .fwd_pair     (fwd_pair),
    .bwd_pair     (bwd_pair),
    .alpha_bound  (alpha_bound),
    .beta_bound   (beta_bound),
    .mem_enable   (llr_enable),
    .mem_write    (llr_write),
    .mem_read     (llr_read),
    .mem_addr     (llr_addr),
    .mem_wdata    (llr_wdata),
    .mem_mask     (llr_mask),
    .mem_rdata    (llr_rdata)
  );

  // a-priori reorder buffers, values of the other frame parity count as zero
  logic [PRIOR_W-1:0] inner_resp_prior;
  logic [PRIOR_W-1:0] outer_resp_prior;
  logic [PRIOR_W-1:0] inner_prior_fwd;
  logic [PRIOR_W-1:0] outer_prior_fwd;

  assign inner_resp_prior[6:0] = (inner_resp_data[7] == parity) ? inner_resp_data[6:0] : 7'h00;
  assign inner_resp_prior[13:7] = (inner_resp_data[15] == parity) ? inner_resp_data[14:8] : 7'h00;
  assign outer_resp_prior[6:0] = (outer_resp_data[7] == parity) ? outer_resp_data[6:0] : 7'h00;
  assign outer_resp_prior[13:7] = (outer_resp_data[15] == parity) ? outer_resp_data[14:8] : 7'h00;

  sccc_part_reorder #(
    .WIDTH (PRIOR_W)
  ) u_inner_reorder (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .write_valid (inner_resp_valid),
    .write_index (reorder_index(fetch_mod, read_step[4:0], inner_resp_tag)),
    .wdata       (inner_resp_prior),
    .step_valid  (step_valid),
    .consume     (fwd_next_valid),
    .read_index  (prior_index),
    .rdata       (inner_prior_fwd)
  );

  sccc_part_reorder #(
    .WIDTH (PRIOR_W)
  ) u_outer_reorder (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .write_valid (outer_resp_valid),
    .write_index (reorder_index(fetch_mod, read_step[4:0], outer_resp_tag)),
    .wdata       (outer_resp_prior),
    .step_valid  (step_valid),
    .consume     (fwd_next_valid),
    .read_index  (prior_index),
    .rdata       (outer_prior_fwd)
  );

  // the outer write address is recomputed from the step, the returned one is only checked
  logic [WORD_ADDR_W-1:0] resp_addr_expected;
  logic [3:0]             resp_window;

  assign resp_window = 4'((read_step - {4'h0, 5'(read_step[4:0] - outer_resp_tag)}) >> 5);

  sccc_part_pi u_resp_pi (
    .window  (resp_window),
    .part_id (part_id),
    .index   (outer_resp_tag),
    .addr    (resp_addr_expected)
  );

  a_resp_addr: assert property (@(posedge run_clk) disable iff (checks_off) !outer_resp_valid || outer_resp_addr == resp_addr_expected)
    else $error("outer response address does not match its step");

  // window reversal buffers
  logic [PRIOR_W-1:0] inner_prior_store;
  logic [PRIOR_W-1:0] inner_prior_rev;
  logic [PRIOR_W-1:0] outer_prior_store;
  logic [PRIOR_W-1:0] outer_prior_rev;

  sccc_part_reverse #(
    .WIDTH (PRIOR_W)
  ) u_inner_reverse (
    .step_clk   (step_clk),
    .step       (step),
    .slot_odd   (slot_odd),
    .read_index (reverse_index),
    .wdata      (inner_prior_store),
    .rdata      (inner_prior_rev)
  );

  sccc_part_reverse #(
    .WIDTH (PRIOR_W)
  ) u_outer_reverse (
    .step_clk   (step_clk),
    .step       (step),
    .slot_odd   (slot_odd),
    .read_index (reverse_index),
    .wdata      (outer_prior_store),
    .rdata      (outer_prior_rev)
  );

  // window boundaries by iteration count
  logic [STATE_W-1:0] inner_alpha_start;
  logic [STATE_W-1:0] outer_alpha_start;
  logic [STATE_W-1:0] inner_beta_start;
  logic [STATE_W-1:0] outer_beta_start;

  always_comb begin
    case (inner_alpha_init)
      2'd1: inner_alpha_start = alpha_bound[STATE_W-1:0];
      2'd2: inner_alpha_start = {3{8'h80}};
      default: inner_alpha_start = '0;
    endcase
  end

  assign outer_alpha_start = outer_alpha_init ? alpha_bound[2*STATE_W-1:STATE_W] : '0;
  assign inner_beta_start = inner_beta_init ? beta_bound[STATE_W-1:0] : '0;
  assign outer_beta_start = outer_beta_init ? beta_bound[2*STATE_W-1:STATE_W] : '0;

  // inner siso
  logic [STATE_W-1:0] inner_alpha_state;
  logic [STATE_W-1:0] inner_alpha_end;
  logic [STATE_W-1:0] inner_beta_end;
  logic [STATE_W-1:0] inner_alpha_back;
  logic [6:0]         inner_ext0;
  logic [6:0]         inner_ext1;

  sccc_part_inner u_inner (
    .step_clk    (step_clk),
    .rst_n       (rst_n),
    .step        (step),
    .prior_fwd   (inner_prior_fwd),
    .llr_fwd     (fwd_pair),
    .prior_rev   (inner_prior_rev),
    .llr_bwd     (bwd_pair),
    .alpha_init  (inner_alpha_start),
    .beta_init   (inner_beta_start),
    .alpha_back  (inner_alpha_back),
    .prior_store (inner_prior_store),
    .alpha_state (inner_alpha_state),
    .alpha_end   (inner_alpha_end),
    .beta_end    (inner_beta_end),
    .ext0        (inner_ext0),
    .ext1        (inner_ext1)
  );

  // outer siso
  logic [STATE_W-1:0]     outer_alpha_state;
  logic [STATE_W-1:0]     outer_alpha_end;
  logic [STATE_W-1:0]     outer_beta_end;
  logic [STATE_W-1:0]     outer_alpha_back;
  logic [6:0]             outer_ext0;
  logic [6:0]             outer_ext1;
  logic [WORD_ADDR_W-1:0] outer_ext_addr;
  logic                   decision;
  logic [7:0]             magnitude;

  sccc_part_outer u_outer (
    .step_clk    (step_clk),
    .rst_n       (rst_n),
    .step        (step),
    .prior_fwd   (outer_prior_fwd),
    .prior_rev   (outer_prior_rev),
    .alpha_init  (outer_alpha_start),
    .beta_init   (outer_beta_start),
    .alpha_back  (outer_alpha_back),
    .prior_store (outer_prior_store),
    .alpha_state (outer_alpha_state),
    .alpha_end   (outer_alpha_end),
    .beta_end    (outer_beta_end),
    .ext0        (outer_ext0),
    .ext1        (outer_ext1),
    .decision    (decision),
    .magnitude   (magnitude)
  );

  // alpha macros
  logic        inner_alpha_enable;
  logic        inner_alpha_write;
  logic        inner_alpha_read;
  logic [5:0]  inner_alpha_addr;
  logic [63:0] inner_alpha_wdata;
  logic [63:0] inner_alpha_rdata;
  logic        outer_alpha_enable;
  logic        outer_alpha_write;
  logic        outer_alpha_read;
  logic [5:0]  outer_alpha_addr;
  logic [63:0] outer_alpha_wdata;
  logic [63:0] outer_alpha_rdata;

  sccc_part_alpha u_inner_alpha (
    .step_clk    (step_clk),
    .step_valid  (step_valid),
    .step        (step),
    .slot_odd    (slot_odd),
    .alpha_state (inner_alpha_state),
    .alpha_back  (inner_alpha_back),
    .mem_enable  (inner_alpha_enable),
    .mem_write   (inner_alpha_write),
    .mem_read    (inner_alpha_read),
    .mem_addr    (inner_alpha_addr),
    .mem_wdata   (inner_alpha_wdata),
    .mem_rdata   (inner_alpha_rdata[47:0])
  );

  sccc_part_alpha u_outer_alpha (
    .step_clk    (step_clk),
    .step_valid  (step_valid),
    .step        (step),
    .slot_odd    (slot_odd),
    .alpha_state (outer_alpha_state),
    .alpha_back  (outer_alpha_back),
    .mem_enable  (outer_alpha_enable),
    .mem_write   (outer_alpha_write),
    .mem_read    (outer_alpha_read),
    .mem_addr    (outer_alpha_addr),
    .mem_wdata   (outer_alpha_wdata),
    .mem_rdata   (outer_alpha_rdata[47:0])
  );

  // bist and register port
  logic        bist_en;
  logic        llr_bist_men;
  logic        llr_bist_wen;
  logic        llr_bist_ren;
  logic [7:0]  llr_bist_addr;
  logic [63:0] llr_bist_din;
  logic [63:0] llr_bist_bm;
  logic        inner_bist_men;
  logic        inner_bist_wen;
  logic        inner_bist_ren;
  logic [5:0]  inner_bist_addr;
  logic [63:0] inner_bist_din;
  logic [63:0] inner_bist_bm;
  logic        outer_bist_men;
  logic        outer_bist_wen;
  logic        outer_bist_ren;
  logic [5:0]  outer_bist_addr;
  logic [63:0] outer_bist_din;
  logic [63:0] outer_bist_bm;

  // register port: a request {wdata, addr, write} in five chunks, read data back in four
  logic                  cfg_request_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [CFG_WORD_W-1:0] cfg_request;
  // verilator lint_on UNUSEDSIGNAL
  logic                  cfg_read_valid;
  logic [CFG_READ_W-1:0] cfg_read_data;

  logic                  cfg_receiver_clk;
  logic                  cfg_receiver_enable;
  logic                  cfg_receiver_busy;
  logic                  cfg_sender_clk;
  logic                  cfg_sender_enable;
  logic                  cfg_sender_busy;

  assign cfg_receiver_enable = !rst_n || cfg_valid || cfg_receiver_busy;

  sccc_clock_gate u_cfg_receiver_gate (
    .clk         (clk),
    .enable      (cfg_receiver_enable),
    .test_enable (test_enable),
    .gclk        (cfg_receiver_clk)
  );

  sccc_deserializer #(
    .WORD_W  (CFG_WORD_W),
    .CHUNK_W (CFG_CHUNK_W)
  ) u_cfg_receiver (
    .clk        (cfg_receiver_clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .valid      (cfg_valid),
    .data       (cfg_data),
    .word_valid (cfg_request_valid),
    .word       (cfg_request),
    .busy       (cfg_receiver_busy)
  );

  // the sender's valid falls in the cycle after its last busy one
  assign cfg_sender_enable = !rst_n || cfg_read_valid || cfg_sender_busy || cfg_rvalid;

  sccc_clock_gate u_cfg_sender_gate (
    .clk         (clk),
    .enable      (cfg_sender_enable),
    .test_enable (test_enable),
    .gclk        (cfg_sender_clk)
  );

  sccc_serializer #(
    .WORD_W  (CFG_READ_W),
    .CHUNK_W (CFG_CHUNK_W)
  ) u_cfg_sender (
    .clk    (cfg_sender_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (cfg_read_valid),
    .length (3'(CFG_READ_W / CFG_CHUNK_W)),
    .word   (cfg_read_data),
    .busy   (cfg_sender_busy),
    .valid  (cfg_rvalid),
    .data   (cfg_rdata)
  );

`ifndef SYNTHESIS
  a_cfg_receiver_gate: assert property (@(posedge clk) disable iff (checks_off)
      !cfg_receiver_enable |-> !cfg_valid && !u_cfg_receiver.valid_in)
    else $error("register request receiver clock gate shut while a chunk is pending");

  a_cfg_sender_gate: assert property (@(posedge clk) disable iff (checks_off)
      !cfg_sender_enable |-> !cfg_read_valid && u_cfg_sender.left == '0 && !u_cfg_sender.valid)
    else $error("read data sender clock gate shut while a word is pending");
`endif

  sccc_part_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .part_id         (part_id),
    .cfg_valid       (cfg_request_valid),
    .cfg_write       (cfg_request[0]),
    .cfg_addr        (cfg_request[4:1]),
    .cfg_start       (cfg_request[5]),
    .cfg_rvalid      (cfg_read_valid),
    .cfg_rdata       (cfg_read_data),
    .bist_en         (bist_en),
    .llr_bist_men    (llr_bist_men),
    .llr_bist_wen    (llr_bist_wen),
    .llr_bist_ren    (llr_bist_ren),
    .llr_bist_addr   (llr_bist_addr),
    .llr_bist_din    (llr_bist_din),
    .llr_bist_bm     (llr_bist_bm),
    .llr_bist_dout   (llr_rdata),
    .inner_bist_men  (inner_bist_men),
    .inner_bist_wen  (inner_bist_wen),
    .inner_bist_ren  (inner_bist_ren),
    .inner_bist_addr (inner_bist_addr),
    .inner_bist_din  (inner_bist_din),
    .inner_bist_bm   (inner_bist_bm),
    .inner_bist_dout (inner_alpha_rdata),
    .outer_bist_men  (outer_bist_men),
    .outer_bist_wen  (outer_bist_wen),
    .outer_bist_ren  (outer_bist_ren),
    .outer_bist_addr (outer_bist_addr),
    .outer_bist_din  (outer_bist_din),
    .outer_bist_bm   (outer_bist_bm),
    .outer_bist_dout (outer_alpha_rdata)
  );

  sccc_sram_1p_256x64 u_llr_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .men       (llr_enable),
    .wen       (llr_write),
    .ren       (llr_read),
    .addr      (llr_addr),
    .din       (llr_wdata),
    .bm        (llr_mask),
    .dout      (llr_rdata),
    .bist_en   (bist_en),
    .bist_men  (llr_bist_men),
    .bist_wen  (llr_bist_wen),
    .bist_ren  (llr_bist_ren),
    .bist_addr (llr_bist_addr),
    .bist_din  (llr_bist_din),
    .bist_bm   (llr_bist_bm)
  );

  sccc_sram_1p_64x64 u_inner_alpha_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .men       (inner_alpha_enable),
    .wen       (inner_alpha_write),
    .ren       (inner_alpha_read),
    .addr      (inner_alpha_addr),
    .din       (inner_alpha_wdata),
    .bm        ({64{1'b1}}),
    .dout      (inner_alpha_rdata),
    .bist_en   (bist_en),
    .bist_men  (inner_bist_men),
    .bist_wen  (inner_bist_wen),
    .bist_ren  (inner_bist_ren),
    .bist_addr (inner_bist_addr),
    .bist_din  (inner_bist_din),
    .bist_bm   (inner_bist_bm)
  );

  sccc_sram_1p_64x64 u_outer_alpha_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .men       (outer_alpha_enable),
    .wen       (outer_alpha_write),
    .ren       (outer_alpha_read),
    .addr      (outer_alpha_addr),
    .din       (outer_alpha_wdata),
    .bm        ({64{1'b1}}),
    .dout      (outer_alpha_rdata),
    .bist_en   (bist_en),
    .bist_men  (outer_bist_men),
    .bist_wen  (outer_bist_wen),
    .bist_ren  (outer_bist_ren),
    .bist_addr (outer_bist_addr),
    .bist_din  (outer_bist_din),
    .bist_bm   (outer_bist_bm)
  );

  // every macro idle on the two edges before a bist_en change, on the edge of it and the two after
  logic macro_active;
  logic macro_active_1;
  logic macro_active_2;
  logic bist_en_before;
  logic bist_en_changed_1;
  logic bist_en_changed_2;

  assign macro_active = llr_enable || inner_alpha_enable || outer_alpha_enable || llr_bist_men || inner_bist_men
                        || outer_bist_men;

  always_ff @(posedge clk) begin
    macro_active_1 <= macro_active;
    macro_active_2 <= macro_active_1;
    bist_en_before <= bist_en;
    bist_en_changed_1 <= bist_en != bist_en_before;
    bist_en_changed_2 <= bist_en_changed_1;
  end

  a_macros_quiet: assert property (@(posedge clk) disable iff (checks_off)
      !(bist_en != bist_en_before && (macro_active || macro_active_1 || macro_active_2))
      && !((bist_en_changed_1 || bist_en_changed_2) && macro_active))
    else $error("a macro is accessed within two cycles of a bist_en change");

  // output pipeline tags: valid, index in window, window slot
  logic       tag_valid [1:3];
  logic [4:0] tag_index [1:3];
  logic [7:0] tag_slot [1:3];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else begin
      tag_valid[1] <= bwd_valid;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  always_ff @(posedge step_clk) begin
    if (bwd_valid) begin
      tag_index[1] <= ~step;
      tag_slot[1] <= bwd_slot;
    end
    if (tag_valid[1]) begin
      tag_index[2] <= tag_index[1];
      tag_slot[2] <= tag_slot[1];
    end
    if (tag_valid[2]) begin
      tag_index[3] <= tag_index[2];
      tag_slot[3] <= tag_slot[2];
    end
  end

  sccc_part_pi u_write_pi (
    .window  (tag_slot[3][3:0]),
    .part_id (part_id),
    .index   (tag_index[3]),
    .addr    (outer_ext_addr)
  );

  // request and write ports
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_valid <= 1'b0;
      otr_valid <= 1'b0;
      inw_valid <= 1'b0;
      otw_valid <= 1'b0;
    end else begin
      inr_valid <= step_valid && read_valid;
      otr_valid <= step_valid && read_valid;
      inw_valid <= step_valid && tag_valid[3];
      otw_valid <= step_valid && tag_valid[3];
    end
  end

  always_ff @(posedge step_clk) begin
    if (read_valid) begin
      inr_addr <= read_step;
      inr_tag <= read_step[4:0];
      otr_step <= {read_step[8:5], part_id, read_step[4:0]};
    end
    if (tag_valid[3]) begin
      inw_addr <= {tag_slot[3][3:0], tag_index[3]};
      inw_data <= {parity, inner_ext1, parity, inner_ext0};
      otw_addr <= outer_ext_addr;
      otw_data <= {parity, outer_ext1, parity, outer_ext0};
    end
  end

  // boundary values out: at forward step 31 the alpha of that window, then the beta of the window
  // whose backward pass ends in the same step, back to back on one lane
  localparam int NII_SPAN_W = ((NII_WORD_W + NII_CHUNK_W - 1) / NII_CHUNK_W) * NII_CHUNK_W;

  logic [NII_SPAN_W-1:0]   alpha_word;
  logic [NII_SPAN_W-1:0]   beta_word;
  logic                    bound_send;
  logic [3:0]              bound_chunks;
  logic [2*NII_SPAN_W-1:0] bound_pair;

  assign alpha_word = NII_SPAN_W'({outer_alpha_end, inner_alpha_end, 6'({fwd_window, part_id} + 6'd1), 1'b0});
  assign beta_word = NII_SPAN_W'({outer_beta_end, inner_beta_end, 6'({bwd_window, part_id} - 6'd1), 1'b1});
  assign bound_send = step_valid && step == 5'd31 && (fwd_valid || bwd_valid);
  assign bound_pair = fwd_valid ? {beta_word, alpha_word} : {{NII_SPAN_W{1'b0}}, beta_word};
  assign bound_chunks = (fwd_valid && bwd_valid) ? 4'd10 : 4'd5;

  logic bound_sender_clk;
  logic bound_sender_enable;
  logic bound_sender_busy;

  assign bound_sender_enable = !rst_n || bound_send || (run && (bound_sender_busy || nii_valid));

  sccc_clock_gate u_bound_sender_gate (
    .clk         (clk),
    .enable      (bound_sender_enable),
    .test_enable (test_enable),
    .gclk        (bound_sender_clk)
  );

  sccc_serializer #(
    .WORD_W  (2 * NII_SPAN_W),
    .CHUNK_W (NII_CHUNK_W)
  ) u_bound_sender (
    .clk    (bound_sender_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (bound_send),
    .length (bound_chunks),
    .word   (bound_pair),
    .busy   (bound_sender_busy),
    .valid  (nii_valid),
    .data   (nii_data)
  );

`ifndef SYNTHESIS
  a_bound_sender_gate: assert property (@(posedge clk) disable iff (checks_off)
      run && !bound_sender_enable |-> !bound_send && u_bound_sender.left == '0 && !u_bound_sender.valid)
    else $error("boundary sender clock gate shut while a word is pending");
`endif

  // decisions and statistics
  sccc_part_result u_result (
    .run_clk        (run_clk),
    .step_clk       (step_clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid),
    .part_id        (part_id),
    .out_valid      (tag_valid[3]),
    .out_index      (tag_index[3]),
    .out_slot       (tag_slot[3]),
    .decision       (decision),
    .magnitude      (magnitude),
    .last_iteration (last_iteration),
    .iterations     (iterations),
    .hd_valid       (hd_valid),
    .hd_data        (hd_data),
    .stat_valid     (fc_stat_valid),
    .stat_data      (fc_stat_data)
  );

endmodule
