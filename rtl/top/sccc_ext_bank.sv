module sccc_ext_bank #(
  parameter int COLLISION_DEPTH = 5
) (
  input  logic             clk,
  input  logic             run_clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             test_enable,
  // inner read of array A and inner write of array B, compare stage
  input  logic             inr_valid,
  input  logic [8:0]       inr_row,
  input  logic [4:0]       inr_tag,
  input  logic             inw_valid,
  input  logic [8:0]       inw_row,
  input  logic [15:0]      inw_data,
  // outer writes of array A and outer reads of array B, compare stage
  input  logic [3:0]       otw_push,
  input  logic [3:0][1:0]  otw_rank,
  input  logic [3:0][24:0] otw_entry,
  input  logic [3:0]       otr_push,
  input  logic [3:0][1:0]  otr_rank,
  input  logic [3:0][15:0] otr_entry,
  // read results, two cycles after the bank access
  output logic             inr_result_valid,
  output logic [4:0]       inr_result_tag,
  output logic [15:0]      inr_result_data,
  output logic             otr_result_valid,
  output logic [15:0]      otr_result_entry,
  output logic [15:0]      otr_result_data,
  // clearing through port A
  input  logic             clear_busy,
  input  logic [8:0]       clear_row,
  // self test, index 0 = array A, 1 = array B
  input  logic             bist_en,
  input  logic [1:0]       bist_start,
  output logic [1:0]       bist_busy,
  output logic [1:0]       bist_done,
  output logic [1:0]       bist_fail,
  output logic [1:0][31:0] bist_signature
);

  localparam int Q = COLLISION_DEPTH;

  // access registers of the inner requests
  logic        inr_access;
  logic [8:0]  inr_access_row;
  logic [4:0]  inr_access_tag;
  logic        inw_access;
  logic [8:0]  inw_access_row;
  logic [15:0] inw_access_data;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_access <= 1'b0;
      inw_access <= 1'b0;
    end else begin
      inr_access <= inr_valid;
      inw_access <= inw_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    if (inr_valid) begin
      inr_access_row <= inr_row;
      inr_access_tag <= inr_tag;
    end
    if (inw_valid) begin
      inw_access_row <= inw_row;
      inw_access_data <= inw_data;
    end
  end

  // collision queues
  logic [Q-1:0]         write_valid;
  logic [Q-1:0][24:0]   write_entry;
  logic                 write_issue;
  logic                 read_issue;
  // only the head of the read queue is looked at
  /* verilator lint_off UNUSEDSIGNAL */
  logic [Q-1:0]         read_valid;
  logic [Q-1:0][15:0]   read_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  sccc_bank_queue #(
    .DEPTH (Q),
    .WIDTH (25)
  ) u_write_queue (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .push_valid  (otw_push),
    .push_rank   (otw_rank),
    .push_data   (otw_entry),
    .entry_valid (write_valid),
    .entry_data  (write_entry)
  );

  sccc_bank_queue #(
    .DEPTH (Q),
    .WIDTH (16)
  ) u_read_queue (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .push_valid  (otr_push),
    .push_rank   (otr_rank),
    .push_data   (otr_entry),
    .entry_valid (read_valid),
    .entry_data  (read_entry)
  );

  // each queue sends its head to port B in every run cycle
  assign write_issue = run && write_valid[0];
  assign read_issue = run && read_valid[0];

  // inner read against the queued outer writes, the newest match wins
  logic        inr_hit;
  logic [15:0] inr_forward;

  always_comb begin
    inr_hit = 1'b0;
    inr_forward = write_entry[0][15:0];
    for (int i = 0; i < Q; i++) begin
      if (write_valid[i] && write_entry[i][24:16] == inr_access_row) begin
        inr_hit = 1'b1;
        inr_forward = write_entry[i][15:0];
      end
    end
  end

  // queued outer read against the inner write on port A in the same cycle
  logic otr_hit;

  assign otr_hit = inw_access && (inw_access_row == read_entry[0][8:0]);

  // macro ports, a forwarded read leaves the macro alone
  logic        inner_read_men;
  logic        inner_read_wen;
  logic        inner_read_ren;
  logic [8:0]  inner_read_addr;
  logic [15:0] inner_read_dout;
  logic [15:0] outer_write_dout;
  logic        inner_write_men;
  logic [8:0]  inner_write_addr;
  logic [15:0] inner_write_din;
  logic [15:0] inner_write_dout;
  logic        outer_read_men;
  logic [15:0] outer_read_dout;

  assign inner_read_ren = run && inr_access && !inr_hit && !clear_busy;
  assign inner_read_wen = clear_busy;
  assign inner_read_men = inner_read_ren || inner_read_wen;
  assign inner_read_addr = clear_busy ? clear_row : inr_access_row;
  assign inner_write_men = clear_busy || (run && inw_access);
  assign inner_write_addr = clear_busy ? clear_row : inw_access_row;
  assign inner_write_din = clear_busy ? '0 : inw_access_data;
  assign outer_read_men = read_issue && !otr_hit;

  // self test
  logic [1:0]       bist_a_men;
  logic [1:0]       bist_a_wen;
  logic [1:0]       bist_a_ren;
  logic [1:0]       bist_b_men;
  logic [1:0]       bist_b_wen;
  logic [1:0]       bist_b_ren;
  logic [1:0][8:0]  bist_addr;
  logic [1:0][15:0] bist_din;
  logic [1:0][15:0] bist_bm;
  logic [1:0][15:0] a_dout;
  logic [1:0][15:0] b_dout;

  assign a_dout[0] = inner_read_dout;
  assign b_dout[0] = outer_write_dout;
  assign a_dout[1] = inner_write_dout;
  assign b_dout[1] = outer_read_dout;

  for (genvar k = 0; k < 2; k++) begin : g_bist
    sccc_bank_bist u_bist (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .start       (bist_start[k]),
      .busy        (bist_busy[k]),
      .done        (bist_done[k]),
      .fail        (bist_fail[k]),
      .signature   (bist_signature[k]),
      .a_bist_men  (bist_a_men[k]),
      .a_bist_wen  (bist_a_wen[k]),
      .a_bist_ren  (bist_a_ren[k]),
      .b_bist_men  (bist_b_men[k]),
      .b_bist_wen  (bist_b_wen[k]),
      .b_bist_ren  (bist_b_ren[k]),
      .bist_addr   (bist_addr[k]),
      .bist_din    (bist_din[k]),
      .bist_bm     (bist_bm[k]),
      .a_dout      (a_dout[k]),
      .b_dout      (b_dout[k])
    );
  end

  sccc_sram_2p_512x16 u_array_a (
    .clk         (clk),
    .test_enable (test_enable),
    .a_men       (inner_read_men),
    .a_wen       (inner_read_wen),
    .a_ren       (inner_read_ren),
    .a_addr      (inner_read_addr),
    .a_din       (16'h0000),
    .a_bm        (16'hffff),
    .a_dout      (inner_read_dout),
    .a_bist_en   (bist_en),
    .a_bist_men  (bist_a_men[0]),
    .a_bist_wen  (bist_a_wen[0]),
    .a_bist_ren  (bist_a_ren[0]),
    .a_bist_addr (bist_addr[0]),
    .a_bist_din  (bist_din[0]),
    .a_bist_bm   (bist_bm[0]),
    .b_men       (write_issue),
    .b_wen       (write_issue),
    .b_ren       (1'b0),
    .b_addr      (write_entry[0][24:16]),
    .b_din       (write_entry[0][15:0]),
    .b_bm        (16'hffff),
    .b_dout      (outer_write_dout),
    .b_bist_en   (bist_en),
    .b_bist_men  (bist_b_men[0]),
    .b_bist_wen  (bist_b_wen[0]),
    .b_bist_ren  (bist_b_ren[0]),
    .b_bist_addr (bist_addr[0]),
    .b_bist_din  (bist_din[0]),
    .b_bist_bm   (bist_bm[0])
  );

  sccc_sram_2p_512x16 u_array_b (
    .clk         (clk),
    .test_enable (test_enable),
    .a_men       (inner_write_men),
    .a_wen       (inner_write_men),
    .a_ren       (1'b0),
    .a_addr      (inner_write_addr),
    .a_din       (inner_write_din),
    .a_bm        (16'hffff),
    .a_dout      (inner_write_dout),
    .a_bist_en   (bist_en),
    .a_bist_men  (bist_a_men[1]),
    .a_bist_wen  (bist_a_wen[1]),
    .a_bist_ren  (bist_a_ren[1]),
    .a_bist_addr (bist_addr[1]),
    .a_bist_din  (bist_din[1]),
    .a_bist_bm   (bist_bm[1]),
    .b_men       (outer_read_men),
    .b_wen       (1'b0),
    .b_ren       (outer_read_men),
    .b_addr      (read_entry[0][8:0]),
    .b_din       (16'h0000),
    .b_bm        (16'hffff),
    .b_dout      (outer_read_dout),
    .b_bist_en   (bist_en),
    .b_bist_men  (bist_b_men[1]),
    .b_bist_wen  (bist_b_wen[1]),
    .b_bist_ren  (bist_b_ren[1]),
    .b_bist_addr (bist_addr[1]),
    .b_bist_din  (bist_din[1]),
    .b_bist_bm   (bist_bm[1])
  );

  // read pipeline: access, macro output, read register
  logic        inr_stage1;
  logic        inr_stage2;
  logic [4:0]  inr_tag1;
  logic [4:0]  inr_tag2;
  logic        inr_hit1;
  logic        inr_hit2;
  logic [15:0] inr_forward1;
  logic [15:0] inr_forward2;
  logic [15:0] inr_read;
  logic        otr_stage1;
  logic        otr_stage2;
  logic [15:0] otr_entry1;
  logic [15:0] otr_entry2;
  logic        otr_hit1;
  logic        otr_hit2;
  logic [15:0] otr_forward1;
  logic [15:0] otr_forward2;
  logic [15:0] otr_read;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      inr_stage1 <= 1'b0;
      inr_stage2 <= 1'b0;
      otr_stage1 <= 1'b0;
      otr_stage2 <= 1'b0;
    end else begin
      inr_stage1 <= inr_access;
      inr_stage2 <= inr_stage1;
      otr_stage1 <= read_valid[0];
      otr_stage2 <= otr_stage1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (inr_access) begin
      inr_tag1 <= inr_access_tag;
      inr_hit1 <= inr_hit;
      inr_forward1 <= inr_forward;
    end
    if (inr_stage1) begin
      inr_tag2 <= inr_tag1;
      inr_hit2 <= inr_hit1;
      inr_forward2 <= inr_forward1;
    end
    if (read_valid[0]) begin
      otr_entry1 <= read_entry[0];
      otr_hit1 <= otr_hit;
      otr_forward1 <= inw_access_data;
    end
    if (otr_stage1) begin
      otr_entry2 <= otr_entry1;
      otr_hit2 <= otr_hit1;
      otr_forward2 <= otr_forward1;
    end
  end

  // the macro output goes straight into the read register
  always_ff @(posedge run_clk) begin
    inr_read <= inner_read_dout;
    otr_read <= outer_read_dout;
  end

  assign inr_result_valid = inr_stage2;
  assign inr_result_tag = inr_tag2;
  assign inr_result_data = inr_hit2 ? inr_forward2 : inr_read;
  assign otr_result_valid = otr_stage2;
  assign otr_result_entry = otr_entry2;
  assign otr_result_data = otr_hit2 ? otr_forward2 : otr_read;

`ifndef SYNTHESIS
  a_clear_idle: assert property (@(posedge clk) disable iff (!rst_n)
    clear_busy |-> !inr_access && !inw_access && !write_issue && !read_issue);

  a_same_row_read_off: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue && inw_access && run && inw_access_row == read_entry[0][8:0] |-> !outer_read_men);

  a_same_row_write_data: assert property (@(posedge clk iff run) disable iff (!rst_n)
    $past(read_issue && inw_access && inw_access_row == read_entry[0][8:0], 2)
    |-> otr_result_data == $past(inw_access_data, 2));

  a_inner_queue_forward: assert property (@(posedge clk iff run) disable iff (!rst_n)
    $past(inr_access && write_issue && write_entry[0][24:16] == inr_access_row && write_valid[Q-1:1] == '0, 2)
    |-> inr_result_data == $past(write_entry[0][15:0], 2));
`endif

endmodule
