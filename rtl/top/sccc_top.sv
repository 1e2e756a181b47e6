module sccc_top
  import sccc_part_pkg::*;
#(
  parameter int         COLLISION_DEPTH = 5,
  parameter logic [3:0] RING_NODE = 4'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  output logic        llr_tready,
  output logic [31:0] dec_tdata,
  output logic        dec_tvalid,
  output logic        dec_tlast,
  input  logic        dec_tready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  sccc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sccc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // run clock for the frozen top pipeline
  logic run;
  logic run_early;
  logic run_clk;
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // the gated clock also runs during reset, so the asynchronous reset of
  // every register behind it is seen even without a falling reset edge
  sccc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run || !core_rst_n),
    .test_enable (test_enable),
    .gclk        (run_clk)
  );

  // ring node and register crossing
  logic        ring_req;
  logic        ring_req_write;
  logic [7:0]  ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        core_ack;
  logic [31:0] core_rsp_rdata;
  logic [1:0]  core_rsp_status;
  logic        core_alive;

  sccc_ring_node #(.NODE(RING_NODE)) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .rsp_rdata      (core_rsp_rdata),
    .rsp_status     (core_rsp_status),
    .core_alive     (core_alive)
  );

  // partition port bundles
  logic [3:0]       llrw_valid;
  logic [3:0]       llrw_ready;
  logic [LLRW_CHUNK_W-1:0] llrw_data;
  logic [3:0]       inr_valid;
  logic [3:0][8:0]  inr_addr;
  logic [3:0][4:0]  inr_tag;
  logic [3:0]       inr_rvalid;
  logic [3:0][4:0]  inr_rtag;
  logic [3:0][15:0] inr_rdata;
  logic [3:0]       inw_valid;
  logic [3:0][8:0]  inw_addr;
  logic [3:0][15:0] inw_data;
  logic [3:0]       otr_valid;
  logic [3:0][10:0] otr_step;
  logic [3:0]       otr_rvalid;
  logic [3:0][4:0]  otr_rtag;
  logic [3:0][10:0] otr_raddr;
  logic [3:0][15:0] otr_rdata;
  logic [3:0]       otw_valid;
  logic [3:0][10:0] otw_addr;
  logic [3:0][15:0] otw_data;
  logic [3:0]       nii_valid;
  logic [3:0][NII_CHUNK_W-1:0] nii_data;
  logic [3:0]       nii_in_valid;
  logic [3:0][NII_CHUNK_W-1:0] nii_in_data;
  logic [3:0]       hd_valid;
  logic [3:0][HD_CHUNK_W-1:0] hd_data;
  logic             fc_adv;
  logic             fc_start;
  logic             fc_parity;
  logic             fc_final;
  logic [3:0]       fc_stat_valid;
  logic [3:0][STAT_CHUNK_W-1:0] fc_stat_data;
  logic [3:0]       cfg_valid;
  logic [CFG_CHUNK_W-1:0] cfg_data;
  logic [3:0]       cfg_rvalid;
  logic [3:0][CFG_CHUNK_W-1:0] cfg_rdata;
  logic [7:0]       unused_scan_out;

  // partitions
  sccc_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (unused_scan_out[1:0]),
    .part_id       (2'd0),
    .llrw_valid    (llrw_valid[0]),
    .llrw_ready    (llrw_ready[0]),
    .llrw_data     (llrw_data),
    .inr_valid     (inr_valid[0]),
    .inr_addr      (inr_addr[0]),
    .inr_tag       (inr_tag[0]),
    .inr_rvalid    (inr_rvalid[0]),
    .inr_rtag      (inr_rtag[0]),
    .inr_rdata     (inr_rdata[0]),
    .inw_valid     (inw_valid[0]),
    .inw_addr      (inw_addr[0]),
    .inw_data      (inw_data[0]),
    .otr_valid     (otr_valid[0]),
    .otr_step      (otr_step[0]),
    .otr_rvalid    (otr_rvalid[0]),
    .otr_rtag      (otr_rtag[0]),
    .otr_raddr     (otr_raddr[0]),
    .otr_rdata     (otr_rdata[0]),
    .otw_valid     (otw_valid[0]),
    .otw_addr      (otw_addr[0]),
    .otw_data      (otw_data[0]),
    .nii_valid     (nii_valid[0]),
    .nii_data      (nii_data[0]),
    .nii_in_valid  (nii_in_valid[0]),
    .nii_in_data   (nii_in_data[0]),
    .hd_valid      (hd_valid[0]),
    .hd_data       (hd_data[0]),
    .fc_run        (run_early),
    .fc_adv        (fc_adv),
    .fc_start      (fc_start),
    .fc_parity     (fc_parity),
    .fc_final      (fc_final),
    .fc_stat_valid (fc_stat_valid[0]),
    .fc_stat_data  (fc_stat_data[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_data      (cfg_data),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[0])
  );

  sccc_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (unused_scan_out[3:2]),
    .part_id       (2'd1),
    .llrw_valid    (llrw_valid[1]),
    .llrw_ready    (llrw_ready[1]),
    .llrw_data     (llrw_data),
    .inr_valid     (inr_valid[1]),
    .inr_addr      (inr_addr[1]),
    .inr_tag       (inr_tag[1]),
    .inr_rvalid    (inr_rvalid[1]),
    .inr_rtag      (inr_rtag[1]),
    .inr_rdata     (inr_rdata[1]),
    .inw_valid     (inw_valid[1]),
    .inw_addr      (inw_addr[1]),
    .inw_data      (inw_data[1]),
    .otr_valid     (otr_valid[1]),
    .otr_step      (otr_step[1]),
    .otr_rvalid    (otr_rvalid[1]),
    .otr_rtag      (otr_rtag[1]),
    .otr_raddr     (otr_raddr[1]),
    .otr_rdata     (otr_rdata[1]),
    .otw_valid     (otw_valid[1]),
    .otw_addr      (otw_addr[1]),
    .otw_data      (otw_data[1]),
    .nii_valid     (nii_valid[1]),
    .nii_data      (nii_data[1]),
    .nii_in_valid  (nii_in_valid[1]),
    .nii_in_data   (nii_in_data[1]),
    .hd_valid      (hd_valid[1]),
    .hd_data       (hd_data[1]),
    .fc_run        (run_early),
    .fc_adv        (fc_adv),
    .fc_start      (fc_start),
    .fc_parity     (fc_parity),
    .fc_final      (fc_final),
    .fc_stat_valid (fc_stat_valid[1]),
    .fc_stat_data  (fc_stat_data[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_data      (cfg_data),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[1])
  );

  sccc_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (unused_scan_out[5:4]),
    .part_id       (2'd2),
    .llrw_valid    (llrw_valid[2]),
    .llrw_ready    (llrw_ready[2]),
    .llrw_data     (llrw_data),
    .inr_valid     (inr_valid[2]),
    .inr_addr      (inr_addr[2]),
    .inr_tag       (inr_tag[2]),
    .inr_rvalid    (inr_rvalid[2]),
    .inr_rtag      (inr_rtag[2]),
    .inr_rdata     (inr_rdata[2]),
    .inw_valid     (inw_valid[2]),
    .inw_addr      (inw_addr[2]),
    .inw_data      (inw_data[2]),
    .otr_valid     (otr_valid[2]),
    .otr_step      (otr_step[2]),
    .otr_rvalid    (otr_rvalid[2]),
    .otr_rtag      (otr_rtag[2]),
    .otr_raddr     (otr_raddr[2]),
    .otr_rdata     (otr_rdata[2]),
    .otw_valid     (otw_valid[2]),
    .otw_addr      (otw_addr[2]),
    .otw_data      (otw_data[2]),
    .nii_valid     (nii_valid[2]),
    .nii_data      (nii_data[2]),
    .nii_in_valid  (nii_in_valid[2]),
    .nii_in_data   (nii_in_data[2]),
    .hd_valid      (hd_valid[2]),
    .hd_data       (hd_data[2]),
    .fc_run        (run_early),
    .fc_adv        (fc_adv),
    .fc_start      (fc_start),
    .fc_parity     (fc_parity),
    .fc_final      (fc_final),
    .fc_stat_valid (fc_stat_valid[2]),
    .fc_stat_data  (fc_stat_data[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_data      (cfg_data),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[2])
  );

  sccc_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (unused_scan_out[7:6]),
    .part_id       (2'd3),
    .llrw_valid    (llrw_valid[3]),
    .llrw_ready    (llrw_ready[3]),
    .llrw_data     (llrw_data),
    .inr_valid     (inr_valid[3]),
    .inr_addr      (inr_addr[3]),
    .inr_tag       (inr_tag[3]),
    .inr_rvalid    (inr_rvalid[3]),
    .inr_rtag      (inr_rtag[3]),
    .inr_rdata     (inr_rdata[3]),
    .inw_valid     (inw_valid[3]),
    .inw_addr      (inw_addr[3]),
    .inw_data      (inw_data[3]),
    .otr_valid     (otr_valid[3]),
    .otr_step      (otr_step[3]),
    .otr_rvalid    (otr_rvalid[3]),
    .otr_rtag      (otr_rtag[3]),
    .otr_raddr     (otr_raddr[3]),
    .otr_rdata     (otr_rdata[3]),
    .otw_valid     (otw_valid[3]),
    .otw_addr      (otw_addr[3]),
    .otw_data      (otw_data[3]),
    .nii_valid     (nii_valid[3]),
    .nii_data      (nii_data[3]),
    .nii_in_valid  (nii_in_valid[3]),
    .nii_in_data   (nii_in_data[3]),
    .hd_valid      (hd_valid[3]),
    .hd_data       (hd_data[3]),
    .fc_run        (run_early),
    .fc_adv        (fc_adv),
    .fc_start      (fc_start),
    .fc_parity     (fc_parity),
    .fc_final      (fc_final),
    .fc_stat_valid (fc_stat_valid[3]),
    .fc_stat_data  (fc_stat_data[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_data      (cfg_data),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[3])
  );

  // extrinsic memory and advance control
  logic             clear_start;
  logic             clear_busy;
  logic             bist_en;
  logic [7:0]       bank_bist_start;
  logic [7:0]       bank_bist_busy;
  logic [7:0]       bank_bist_done;
  logic [7:0]       bank_bist_fail;
  logic [7:0][31:0] bank_signature;
  logic             adv;
  logic             queues_idle;
  logic             frame_active;
  logic signed [13:0] tau;
  logic [12:0]      fwd_last_step;

  sccc_ext_memory #(.COLLISION_DEPTH(COLLISION_DEPTH)) u_ext_memory (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .test_enable    (test_enable),
    .inr_valid      (inr_valid),
    .inr_addr       (inr_addr),
    .inr_tag        (inr_tag),
    .inr_rvalid     (inr_rvalid),
    .inr_rtag       (inr_rtag),
    .inr_rdata      (inr_rdata),
    .inw_valid      (inw_valid),
    .inw_addr       (inw_addr),
    .inw_data       (inw_data),
    .otr_valid      (otr_valid),
    .otr_step       (otr_step),
    .otr_rvalid     (otr_rvalid),
    .otr_rtag       (otr_rtag),
    .otr_raddr      (otr_raddr),
    .otr_rdata      (otr_rdata),
    .otw_valid      (otw_valid),
    .otw_addr       (otw_addr),
    .otw_data       (otw_data),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .bist_en        (bist_en),
    .bist_start     (bank_bist_start),
    .bist_busy      (bank_bist_busy),
    .bist_done      (bank_bist_done),
    .bist_fail      (bank_bist_fail),
    .bist_signature (bank_signature)
  );

  sccc_adv_ctl #(.COLLISION_DEPTH(COLLISION_DEPTH)) u_adv_ctl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .frame_active  (frame_active),
    .tau           (tau),
    .fwd_last_step (fwd_last_step),
    .adv           (adv),
    .queues_idle   (queues_idle)
  );

  // boundary values
  sccc_boundary_xchg u_boundary_xchg (
    .run_clk       (run_clk),
    .rst_n         (core_rst_n),
    .nii_valid     (nii_valid),
    .nii_data      (nii_data),
    .nii_in_valid  (nii_in_valid),
    .nii_in_data   (nii_in_data)
  );

  // input stream
  logic        frame_loaded;
  logic        frame_taken;
  logic        llr_idle;
  logic        llr_hold;
  logic        llr_no_frame;
  logic        llr_discard;
  logic [15:0] malformed_count;
  logic [15:0] bist_discard_count;

  sccc_llr_input u_llr_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .llr_tdata       (llr_tdata),
    .llr_tvalid      (llr_tvalid),
    .llr_tlast       (llr_tlast),
    .llr_tready      (llr_tready),
    .hold            (llr_hold),
    .discard         (llr_discard),
    .frame_taken     (frame_taken),
    .frame_loaded    (frame_loaded),
    .idle            (llr_idle),
    .no_frame        (llr_no_frame),
    .llrw_valid      (llrw_valid),
    .llrw_ready      (llrw_ready),
    .llrw_data       (llrw_data),
    .malformed_count (malformed_count),
    .discard_count   (bist_discard_count)
  );

  // decision words {data, window} and statistics {sum, min} from the partitions, held in freeze like the
  // partitions' senders
  logic [3:0]                     word_valid;
  logic [3:0][HD_WORD_W-1:0]      word;
  logic [3:0]                     stat_valid;
  logic [3:0][STAT_WORD_W-1:0]    stat_word;
  logic [3:0][5:0]                word_window;
  logic [3:0][31:0]               word_data;
  logic [3:0][7:0]                stat_min;
  logic [3:0][16:0]               stat_sum;

  // verilator lint_off PINCONNECTEMPTY
  for (genvar p = 0; p < 4; p++) begin : g_result
    sccc_deserializer #(
      .WORD_W  (HD_WORD_W),
      .CHUNK_W (HD_CHUNK_W)
    ) u_hd_receiver (
      .clk        (run_clk),
      .rst_n      (core_rst_n),
      .enable     (1'b1),
      .valid      (hd_valid[p]),
      .data       (hd_data[p]),
      .word_valid (word_valid[p]),
      .word       (word[p]),
      .busy       ()
    );

    sccc_deserializer #(
      .WORD_W  (STAT_WORD_W),
      .CHUNK_W (STAT_CHUNK_W)
    ) u_stat_receiver (
      .clk        (run_clk),
      .rst_n      (core_rst_n),
      .enable     (1'b1),
      .valid      (fc_stat_valid[p]),
      .data       (fc_stat_data[p]),
      .word_valid (stat_valid[p]),
      .word       (stat_word[p]),
      .busy       ()
    );

    assign word_window[p] = word[p][5:0];
    assign word_data[p] = word[p][37:6];
    assign stat_min[p] = stat_word[p][7:0];
    assign stat_sum[p] = stat_word[p][24:8];
  end
  // verilator lint_on PINCONNECTEMPTY

  // output stream
  logic freeze_request;
  logic packer_empty;

  sccc_packer u_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .hd_valid       (word_valid),
    .hd_window      (word_window),
    .hd_data        (word_data),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tlast      (dec_tlast),
    .dec_tready     (dec_tready),
    .freeze_request (freeze_request),
    .empty          (packer_empty)
  );

  // frame control and registers
  logic [3:0]  max_iter;
  logic [3:0]  min_iter;
  logic [7:0]  threshold;
  logic        early_en;
  logic        bist_request;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        status_valid;
  logic [3:0]  status_iterations;
  logic        status_early;
  logic [7:0]  status_min;
  logic [18:0] status_sum;
  logic        clearing;
  logic        part_bist_start;
  logic        part_bist_busy;
  logic        part_bist_fail;
  logic        own_request;
  logic        own_grant;
  logic        own_refuse;
  logic [3:0]       request_valid;
  logic             request_write;
  logic [3:0]       request_addr;
  logic [31:0]      request_wdata;
  logic [3:0]       read_valid;
  logic [3:0][31:0] read_data;

  sccc_frame_ctl u_frame_ctl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .freeze_request    (freeze_request),
    .run_early         (run_early),
    .run               (run),
    .frame_loaded      (frame_loaded),
    .frame_taken       (frame_taken),
    .llr_idle          (llr_idle),
    .llr_no_frame      (llr_no_frame),
    .llr_hold          (llr_hold),
    .llr_discard       (llr_discard),
    .adv               (adv),
    .queues_idle       (queues_idle),
    .frame_active      (frame_active),
    .tau               (tau),
    .fwd_last_step     (fwd_last_step),
    .fc_adv            (fc_adv),
    .fc_start          (fc_start),
    .fc_parity         (fc_parity),
    .fc_final          (fc_final),
    .stat_valid        (stat_valid),
    .stat_min          (stat_min),
    .stat_sum          (stat_sum),
    .max_iter          (max_iter),
    .min_iter          (min_iter),
    .threshold         (threshold),
    .early_en          (early_en),
    .bist_request      (bist_request),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .status_valid      (status_valid),
    .status_iterations (status_iterations),
    .status_early      (status_early),
    .status_min        (status_min),
    .status_sum        (status_sum),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .clearing          (clearing),
    .bist_en           (bist_en),
    .bank_bist_start   (bank_bist_start),
    .bank_bist_busy    (bank_bist_busy),
    .bank_bist_done    (bank_bist_done),
    .bank_bist_fail    (bank_bist_fail),
    .part_bist_start   (part_bist_start),
    .part_bist_busy    (part_bist_busy),
    .part_bist_fail    (part_bist_fail),
    .own_request       (own_request),
    .own_grant         (own_grant),
    .own_refuse        (own_refuse),
    .packer_empty      (packer_empty)
  );

  sccc_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .req                (ring_req),
    .req_write          (ring_req_write),
    .req_addr           (ring_req_addr),
    .req_wdata          (ring_req_wdata),
    .ack                (core_ack),
    .rsp_rdata          (core_rsp_rdata),
    .rsp_status         (core_rsp_status),
    .core_alive         (core_alive),
    .max_iter           (max_iter),
    .min_iter           (min_iter),
    .threshold          (threshold),
    .early_en           (early_en),
    .bist_request       (bist_request),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .status_valid       (status_valid),
    .status_iterations  (status_iterations),
    .status_early       (status_early),
    .status_min         (status_min),
    .status_sum         (status_sum),
    .malformed_count    (malformed_count),
    .bist_discard_count (bist_discard_count),
    .bank_signature     (bank_signature),
    .cfg_valid          (request_valid),
    .cfg_write          (request_write),
    .cfg_addr           (request_addr),
    .cfg_wdata          (request_wdata),
    .cfg_rvalid         (read_valid),
    .cfg_rdata          (read_data),
    .part_bist_start    (part_bist_start),
    .part_bist_busy     (part_bist_busy),
    .part_bist_fail     (part_bist_fail),
    .own_request        (own_request),
    .own_grant          (own_grant),
    .own_refuse         (own_refuse)
  );

  // register port to the partitions: a request {wdata, addr, write} in five chunks on the lane that all
  // partitions share, read data back in four chunks from each
  logic             cfg_busy;
  logic             cfg_sender_valid;
  logic             cfg_sender_clk;
  logic             cfg_sender_enable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= '0;
    end else if (request_valid != 4'h0) begin
      cfg_valid <= request_valid;
    end else if (!cfg_busy) begin
      cfg_valid <= '0;
    end
  end

  // the sender and the receivers are clocked only while they move a word, and the sender's valid falls one cycle
  // after its last busy cycle
  assign cfg_sender_enable = !core_rst_n || request_valid != 4'h0 || cfg_busy || cfg_sender_valid;

  sccc_clock_gate u_cfg_sender_gate (
    .clk         (clk),
    .enable      (cfg_sender_enable),
    .test_enable (test_enable),
    .gclk        (cfg_sender_clk)
  );

  sccc_serializer #(
    .WORD_W  (CFG_WORD_W),
    .CHUNK_W (CFG_CHUNK_W)
  ) u_cfg_sender (
    .clk    (cfg_sender_clk),
    .rst_n  (core_rst_n),
    .enable (1'b1),
    .load   (request_valid != 4'h0),
    .length (3'd5),
    .word   ({request_wdata, request_addr, request_write}),
    .busy   (cfg_busy),
    .valid  (cfg_sender_valid),
    .data   (cfg_data)
  );

`ifndef SYNTHESIS
  a_cfg_sender_gate: assert property (@(posedge clk) disable iff (!core_rst_n)
      !cfg_sender_enable |-> request_valid == 4'h0 && u_cfg_sender.left == '0 && !u_cfg_sender.valid)
    else $error("register request sender clock gate shut while a word is pending");
`endif

  for (genvar p = 0; p < 4; p++) begin : g_cfg
    logic receiver_clk;
    logic receiver_enable;
    logic receiver_busy;

    assign receiver_enable = !core_rst_n || cfg_rvalid[p] || receiver_busy;

    sccc_clock_gate u_cfg_receiver_gate (
      .clk         (clk),
      .enable      (receiver_enable),
      .test_enable (test_enable),
      .gclk        (receiver_clk)
    );

    sccc_deserializer #(
      .WORD_W  (CFG_READ_W),
      .CHUNK_W (CFG_CHUNK_W)
    ) u_cfg_receiver (
      .clk        (receiver_clk),
      .rst_n      (core_rst_n),
      .enable     (1'b1),
      .valid      (cfg_rvalid[p]),
      .data       (cfg_rdata[p]),
      .word_valid (read_valid[p]),
      .word       (read_data[p]),
      .busy       (receiver_busy)
    );

`ifndef SYNTHESIS
    a_cfg_receiver_gate: assert property (@(posedge clk) disable iff (!core_rst_n)
        !receiver_enable |-> !cfg_rvalid[p] && !u_cfg_receiver.valid_in)
      else $error("read data receiver clock gate shut while a chunk is pending");
`endif
  end

  // the flow stitches the scan chains
  assign scan_out = 8'h00;

  // checks
  logic checks_off;

  assign checks_off = !core_rst_n;

  a_quiet_while_clearing: assert property (@(posedge clk) disable iff (checks_off)
    clearing |-> (!llr_tready && !dec_tvalid));

  a_closed_during_bist: assert property (@(posedge clk) disable iff (checks_off)
    bist_busy |-> !llr_tready);

endmodule
