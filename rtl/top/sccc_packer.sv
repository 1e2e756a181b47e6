module sccc_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [3:0]       hd_valid,
  input  logic [3:0][5:0]  hd_window,
  input  logic [3:0][31:0] hd_data,
  output logic [31:0]      dec_tdata,
  output logic             dec_tvalid,
  output logic             dec_tlast,
  input  logic             dec_tready,
  output logic             freeze_request,
  output logic             empty
);

  // eight slots indexed by window; a burst is at most four words and bursts are 32 run cycles apart,
  // so four free slots cover the two cycles between the request and the frozen pipeline
  localparam int SLOTS = 8;
  localparam int BURST = 4;

  // partition p only ever sends windows 4n+p, so it owns slots p and p+4
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][31:0] slot_data;
  logic [5:0]             next_window;
  logic                   take;
  logic [SLOTS-1:0]       slot_set;
  logic [SLOTS-1:0]       slot_clear;

  assign take = slot_valid[next_window[2:0]] && (!dec_tvalid || dec_tready);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_set[slot] = run && hd_valid[slot % 4] && (hd_window[slot % 4][2] == slot[2]);
      slot_clear[slot] = take && (next_window[2:0] == 3'(slot));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      next_window <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
      if (take) begin
        next_window <= next_window + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_set[slot]) begin
        slot_data[slot] <= hd_data[slot % 4];
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_tvalid <= 1'b0;
      dec_tlast <= 1'b0;
    end else if (take) begin
      dec_tvalid <= 1'b1;
      dec_tlast <= next_window == 6'd63;
    end else if (dec_tready) begin
      dec_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      dec_tdata <= slot_data[next_window[2:0]];
    end
  end

  // freeze request
  logic [3:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      occupancy = occupancy + 4'(slot_valid[slot]);
    end
  end

  assign freeze_request = occupancy > 4'(SLOTS - BURST);
  assign empty = (slot_valid == '0) && !dec_tvalid;

  // checks
  logic checks_off;

  assign checks_off = !rst_n;

  a_no_overflow: assert property (@(posedge clk) disable iff (checks_off)
    (slot_set & slot_valid & ~slot_clear) == '0);

  for (genvar p = 0; p < 4; p++) begin : g_window_check
    a_window_owner: assert property (@(posedge clk) disable iff (checks_off)
      (run && hd_valid[p]) |-> (hd_window[p][1:0] == 2'(p)));

    a_window_in_reach: assert property (@(posedge clk) disable iff (checks_off)
      (run && hd_valid[p]) |-> (6'(hd_window[p] - next_window) < 6'(SLOTS)));
  end

endmodule
