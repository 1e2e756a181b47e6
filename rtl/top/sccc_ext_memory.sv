module sccc_ext_memory #(
  parameter int COLLISION_DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             test_enable,
  // inner reads of array A
  input  logic [3:0]       inr_valid,
  input  logic [3:0][8:0]  inr_addr,
  input  logic [3:0][4:0]  inr_tag,
  output logic [3:0]       inr_rvalid,
  output logic [3:0][4:0]  inr_rtag,
  output logic [3:0][15:0] inr_rdata,
  // inner writes to array B
  input  logic [3:0]       inw_valid,
  input  logic [3:0][8:0]  inw_addr,
  input  logic [3:0][15:0] inw_data,
  // outer reads of array B
  input  logic [3:0]       otr_valid,
  input  logic [3:0][10:0] otr_step,
  output logic [3:0]       otr_rvalid,
  output logic [3:0][4:0]  otr_rtag,
  output logic [3:0][10:0] otr_raddr,
  output logic [3:0][15:0] otr_rdata,
  // outer writes to array A
  input  logic [3:0]       otw_valid,
  input  logic [3:0][10:0] otw_addr,
  input  logic [3:0][15:0] otw_data,
  // bank clearing
  input  logic             clear_start,
  output logic             clear_busy,
  // self test, banks A0..A3 then B0..B3
  input  logic             bist_en,
  input  logic [7:0]       bist_start,
  output logic [7:0]       bist_busy,
  output logic [7:0]       bist_done,
  output logic [7:0]       bist_fail,
  output logic [7:0][31:0] bist_signature
);

  localparam int Q = COLLISION_DEPTH;

  if (Q < 2 || Q > 8) begin : g_depth_check
    $error("COLLISION_DEPTH must be 2 to 8");
  end

  // the freeze stops the clock of every decode register
  logic run_clk;

  sccc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run || !rst_n),
    .test_enable (test_enable),
    .gclk        (run_clk)
  );

  // top input register
  logic [3:0]       inr_valid1;
  logic [3:0][8:0]  inr_addr1;
  logic [3:0][4:0]  inr_tag1;
  logic [3:0]       inw_valid1;
  logic [3:0][8:0]  inw_addr1;
  logic [3:0][15:0] inw_data1;
  logic [3:0]       otr_valid1;
  logic [3:0][10:0] otr_step1;
  logic [3:0]       otw_valid1;
  logic [3:0][10:0] otw_addr1;
  logic [3:0][15:0] otw_data1;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_valid1 <= '0;
      inw_valid1 <= '0;
      otr_valid1 <= '0;
      otw_valid1 <= '0;
    end else begin
      inr_valid1 <= inr_valid;
      inw_valid1 <= inw_valid;
      otr_valid1 <= otr_valid;
      otw_valid1 <= otw_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (inr_valid[p]) begin
        inr_addr1[p] <= inr_addr[p];
        inr_tag1[p] <= inr_tag[p];
      end
      if (inw_valid[p]) begin
        inw_addr1[p] <= inw_addr[p];
        inw_data1[p] <= inw_data[p];
      end
      if (otr_valid[p]) begin
        otr_step1[p] <= otr_step[p];
      end
      if (otw_valid[p]) begin
        otw_addr1[p] <= otw_addr[p];
        otw_data1[p] <= otw_data[p];
      end
    end
  end

  // interleaver register, the other requests keep pace
  logic [3:0]       inr_valid2;
  logic [3:0][8:0]  inr_addr2;
  logic [3:0][4:0]  inr_tag2;
  logic [3:0]       inw_valid2;
  logic [3:0][8:0]  inw_addr2;
  logic [3:0][15:0] inw_data2;
  logic [3:0]       otr_valid2;
  logic [3:0][10:0] otr_addr2;
  logic [3:0][4:0]  otr_tag2;
  logic [3:0]       otw_valid2;
  logic [3:0][10:0] otw_addr2;
  logic [3:0][15:0] otw_data2;

  sccc_interleaver u_interleaver (
    .clk        (run_clk),
    .rst_n      (rst_n),
    .step_valid (otr_valid1),
    .step       (otr_step1),
    .addr_valid (otr_valid2),
    .addr       (otr_addr2),
    .addr_tag   (otr_tag2)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_valid2 <= '0;
      inw_valid2 <= '0;
      otw_valid2 <= '0;
    end else begin
      inr_valid2 <= inr_valid1;
      inw_valid2 <= inw_valid1;
      otw_valid2 <= otw_valid1;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (inr_valid1[p]) begin
        inr_addr2[p] <= inr_addr1[p];
        inr_tag2[p] <= inr_tag1[p];
      end
      if (inw_valid1[p]) begin
        inw_addr2[p] <= inw_addr1[p];
        inw_data2[p] <= inw_data1[p];
      end
      if (otw_valid1[p]) begin
        otw_addr2[p] <= otw_addr1[p];
        otw_data2[p] <= otw_data1[p];
      end
    end
  end

  // queue slot order among requests to one bank in one cycle
  logic [3:0][1:0] otr_rank2;
  logic [3:0][1:0] otw_rank2;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      otr_rank2[p] = '0;
      otw_rank2[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (otr_valid2[q] && otr_addr2[q][6:5] == otr_addr2[p][6:5]) begin
          otr_rank2[p] = otr_rank2[p] + 2'd1;
        end
        if (otw_valid2[q] && otw_addr2[q][6:5] == otw_addr2[p][6:5]) begin
          otw_rank2[p] = otw_rank2[p] + 2'd1;
        end
      end
    end
  end

  // compare stage T
  logic [3:0]       inr_valid3;
  logic [3:0][8:0]  inr_row3;
  logic [3:0][4:0]  inr_tag3;
  logic [3:0]       inw_valid3;
  logic [3:0][8:0]  inw_row3;
  logic [3:0][15:0] inw_data3;
  logic [3:0]       otr_valid3;
  logic [3:0][1:0]  otr_bank3;
  logic [3:0][1:0]  otr_rank3;
  logic [3:0][15:0] otr_entry3;
  logic [3:0]       otw_valid3;
  logic [3:0][1:0]  otw_bank3;
  logic [3:0][1:0]  otw_rank3;
  logic [3:0][24:0] otw_entry3;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_valid3 <= '0;
      inw_valid3 <= '0;
      otr_valid3 <= '0;
      otw_valid3 <= '0;
    end else begin
      inr_valid3 <= inr_valid2;
      inw_valid3 <= inw_valid2;
      otr_valid3 <= otr_valid2;
      otw_valid3 <= otw_valid2;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (inr_valid2[p]) begin
        inr_row3[p] <= inr_addr2[p];
        inr_tag3[p] <= inr_tag2[p];
      end
      if (inw_valid2[p]) begin
        inw_row3[p] <= inw_addr2[p];
        inw_data3[p] <= inw_data2[p];
      end
      if (otr_valid2[p]) begin
        otr_rank3[p] <= otr_rank2[p];
        otr_bank3[p] <= otr_addr2[p][6:5];
        otr_entry3[p] <= {2'(p), otr_tag2[p], otr_addr2[p][10:7], otr_addr2[p][4:0]};
      end
      if (otw_valid2[p]) begin
        otw_rank3[p] <= otw_rank2[p];
        otw_bank3[p] <= otw_addr2[p][6:5];
        otw_entry3[p] <= {otw_addr2[p][10:7], otw_addr2[p][4:0], otw_data2[p]};
      end
    end
  end

  // bank clearing
  logic [8:0] clear_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_busy <= (clear_row != 9'd511);
      clear_row <= clear_row + 9'd1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end
  end

  // banks
  logic [3:0]       inr_result_valid;
  logic [3:0][4:0]  inr_result_tag;
  logic [3:0][15:0] inr_result_data;
  logic [3:0]       otr_result_valid;
  logic [3:0][15:0] otr_result_entry;
  logic [3:0][15:0] otr_result_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] otr_push;
    logic [3:0] otw_push;

    for (genvar p = 0; p < 4; p++) begin : g_route
      assign otr_push[p] = otr_valid3[p] && otr_bank3[p] == 2'(b);
      assign otw_push[p] = otw_valid3[p] && otw_bank3[p] == 2'(b);
    end

    sccc_ext_bank #(
      .COLLISION_DEPTH (Q)
    ) u_bank (
      .clk              (clk),
      .run_clk          (run_clk),
      .rst_n            (rst_n),
      .run              (run),
      .test_enable      (test_enable),
      .inr_valid        (inr_valid3[b]),
      .inr_row          (inr_row3[b]),
      .inr_tag          (inr_tag3[b]),
      .inw_valid        (inw_valid3[b]),
      .inw_row          (inw_row3[b]),
      .inw_data         (inw_data3[b]),
      .otw_push         (otw_push),
      .otw_rank         (otw_rank3),
      .otw_entry        (otw_entry3),
      .otr_push         (otr_push),
      .otr_rank         (otr_rank3),
      .otr_entry        (otr_entry3),
      .inr_result_valid (inr_result_valid[b]),
      .inr_result_tag   (inr_result_tag[b]),
      .inr_result_data  (inr_result_data[b]),
      .otr_result_valid (otr_result_valid[b]),
      .otr_result_entry (otr_result_entry[b]),
      .otr_result_data  (otr_result_data[b]),
      .clear_busy       (clear_busy),
      .clear_row        (clear_row),
      .bist_en          (bist_en),
      .bist_start       ({bist_start[4 + b], bist_start[b]}),
      .bist_busy        ({bist_busy[4 + b], bist_busy[b]}),
      .bist_done        ({bist_done[4 + b], bist_done[b]}),
      .bist_fail        ({bist_fail[4 + b], bist_fail[b]}),
      .bist_signature   ({bist_signature[4 + b], bist_signature[b]})
    );
  end

  // inner responses, top output register
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_rvalid <= '0;
    end else begin
      inr_rvalid <= inr_result_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (inr_result_valid[b]) begin
        inr_rtag[b] <= inr_result_tag[b];
        inr_rdata[b] <= inr_result_data[b];
      end
    end
  end

  // outer responses, return crossbar and top output register
  // responses for one partition that leave their banks in the same cycle are
  // queued in bank order. entry 0 of each queue is the output register.
  logic [3:0][31:0] otr_response;
  logic [3:0][3:0]  return_arrive;
  logic [3:0][3:0][1:0] return_rank;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][Q-1:0] return_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 4; b++) begin : g_response
    assign otr_response[b] = {otr_result_entry[b][13:9], otr_result_entry[b][8:5], 2'(b),
                              otr_result_entry[b][4:0], otr_result_data[b]};
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        return_arrive[p][b] = otr_result_valid[b] && otr_result_entry[b][15:14] == 2'(p);
        return_rank[p][b] = '0;
        for (int c = 0; c < b; c++) begin
          return_rank[p][b] = return_rank[p][b] + 2'(return_arrive[p][c]);
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_return
    /* verilator lint_off UNUSEDSIGNAL */
    logic [Q-1:0][31:0] response;
    /* verilator lint_on UNUSEDSIGNAL */

    sccc_bank_queue #(
      .DEPTH (Q),
      .WIDTH (32)
    ) u_return (
      .clk         (run_clk),
      .rst_n       (rst_n),
      .push_valid  (return_arrive[p]),
      .push_rank   (return_rank[p]),
      .push_data   (otr_response),
      .entry_valid (return_valid[p]),
      .entry_data  (response)
    );

    assign otr_rvalid[p] = return_valid[p][0];
    assign otr_rtag[p] = response[0][31:27];
    assign otr_raddr[p] = response[0][26:16];
    assign otr_rdata[p] = response[0][15:0];
  end

`ifndef SYNTHESIS
  // read latency and write visibility, counted in run cycles
  localparam longint READ_LATENCY = 7;
  localparam longint WRITE_LEAD = 4;
  localparam longint RETURN_SPREAD = 2 * (longint'(Q) - 1);
  localparam int WORD_DELAY = 7;

  longint run_cycle;
  longint otr_leave [4][32];
  logic   otr_delayed [4][32];
  logic [15:0] shadow_a [2048];
  logic [15:0] shadow_b [2048];
  longint written_a [2048];
  longint written_b [2048];
  logic [3:0]       read_crowded;
  logic [3:0]       otr_settled;
  logic [3:0]       otr_on_time;
  logic [3:0]       otr_in_bound;
  logic [3:0]       otr_visible;

  always_ff @(posedge clk) begin
    if (clear_start && !clear_busy) begin
      for (int a = 0; a < 2048; a++) begin
        shadow_a[a] <= '0;
        shadow_b[a] <= '0;
        written_a[a] <= run_cycle;
        written_b[a] <= run_cycle;
      end
    end else if (run) begin
      for (int p = 0; p < 4; p++) begin
        if (otw_valid[p]) begin
          shadow_a[otw_addr[p]] <= otw_data[p];
          written_a[otw_addr[p]] <= run_cycle;
        end
        if (inw_valid[p]) begin
          shadow_b[{inw_addr[p][8:5], 2'(p), inw_addr[p][4:0]}] <= inw_data[p];
          written_b[{inw_addr[p][8:5], 2'(p), inw_addr[p][4:0]}] <= run_cycle;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_crowd
    assign read_crowded[b] = g_bank[b].u_bank.read_valid[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycle <= 0;
    end else if (run) begin
      run_cycle <= run_cycle + 1;
    end
  end

  // an outer read is late when it has company in its queue or on its way back
  always_ff @(posedge clk) begin
    if (run) begin
      for (int p = 0; p < 4; p++) begin
        if (otr_valid[p]) begin
          otr_leave[p][otr_step[p][4:0]] <= run_cycle;
          otr_delayed[p][otr_step[p][4:0]] <= 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (otr_valid3[p] && (otr_rank3[p] != '0 || read_crowded[otr_bank3[p]])) begin
          otr_delayed[p][otr_entry3[p][13:9]] <= 1'b1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 4; p++) begin
          if (return_arrive[p][b] && (return_valid[p][1] || return_rank[p][b] != '0)) begin
            otr_delayed[p][otr_result_entry[b][13:9]] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      longint leave;
      leave = otr_leave[p][otr_rtag[p]];
      otr_settled[p] = run_cycle - leave >= READ_LATENCY;
      otr_on_time[p] = run_cycle - leave == READ_LATENCY;
      otr_in_bound[p] = run_cycle - leave <= READ_LATENCY + RETURN_SPREAD;
      otr_visible[p] = written_b[otr_raddr[p]] > leave - WRITE_LEAD || otr_rdata[p] == shadow_b[otr_raddr[p]];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_check
    logic [10:0] inr_word [WORD_DELAY];
    logic        inr_checked;

    // the array A word of every inner read, seven run cycles back
    always_ff @(posedge clk) begin
      if (run) begin
        inr_word[0] <= {inr_addr[p][8:5], 2'(p), inr_addr[p][4:0]};
        for (int i = 1; i < WORD_DELAY; i++) begin
          inr_word[i] <= inr_word[i - 1];
        end
      end
    end

    assign inr_checked = written_a[inr_word[WORD_DELAY - 1]] <= run_cycle - READ_LATENCY - WRITE_LEAD;

    a_inner_latency: assert property (@(posedge clk iff run) disable iff (!rst_n)
      run_cycle >= READ_LATENCY && $past(inr_valid[p], READ_LATENCY)
      |-> inr_rvalid[p] && inr_rtag[p] == $past(inr_tag[p], READ_LATENCY));

    a_inner_unrequested: assert property (@(posedge clk iff run) disable iff (!rst_n)
      run_cycle >= READ_LATENCY && inr_rvalid[p] |-> $past(inr_valid[p], READ_LATENCY));

    a_inner_visible: assert property (@(posedge clk iff run) disable iff (!rst_n)
      run_cycle >= READ_LATENCY + WRITE_LEAD && $past(inr_valid[p], READ_LATENCY)
      && inr_checked |-> inr_rdata[p] == shadow_a[inr_word[WORD_DELAY - 1]]);

    a_outer_uncontended: assert property (@(posedge clk iff run) disable iff (!rst_n)
      otr_rvalid[p] && !otr_delayed[p][otr_rtag[p]] |-> otr_on_time[p]);

    a_outer_bound: assert property (@(posedge clk iff run) disable iff (!rst_n)
      otr_rvalid[p] |-> otr_settled[p] && otr_in_bound[p]);

    a_outer_visible: assert property (@(posedge clk iff run) disable iff (!rst_n)
      otr_rvalid[p] |-> otr_visible[p]);
  end
`endif

endmodule
