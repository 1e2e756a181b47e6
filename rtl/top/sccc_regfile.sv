module sccc_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic             req_write,
  input  logic [7:0]       req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      rsp_rdata,
  output logic [1:0]       rsp_status,
  output logic             core_alive,
  output logic [3:0]       max_iter,
  output logic [3:0]       min_iter,
  output logic [7:0]       threshold,
  output logic             early_en,
  output logic             bist_request,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             status_valid,
  input  logic [3:0]       status_iterations,
  input  logic             status_early,
  input  logic [7:0]       status_min,
  input  logic [18:0]      status_sum,
  input  logic [15:0]      malformed_count,
  input  logic [15:0]      bist_discard_count,
  input  logic [7:0][31:0] bank_signature,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic             part_bist_start,
  output logic             part_bist_busy,
  output logic             part_bist_fail,
  output logic             own_request,
  input  logic             own_grant,
  input  logic             own_refuse
);

  localparam logic [31:0] ID = 32'h5CCC_0002;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;
  localparam logic [7:0] CFG_TIMEOUT = 8'd255;
  localparam logic [7:0] POLL_GAP = 8'd31;

  typedef enum logic [2:0] {
    IDLE,
    RING_CFG,
    ACK_HIGH,
    POLL,
    SETTLE,
    OWN_CHECK
  } state_t;

  state_t state;

  // request crossing
  logic req_sync;
  logic req_seen_low;
  logic [1:0] sync_fill;

  sccc_sync2 #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
      core_alive <= 1'b0;
      sync_fill <= 2'd0;
    end else begin
      core_alive <= 1'b1;
      if (sync_fill != 2'd2) begin
        sync_fill <= sync_fill + 2'd1;
      end
      // the synchronizer's reset value says nothing about the ring side
      // until both stages have sampled req
      if (sync_fill == 2'd2 && !req_sync) begin
        req_seen_low <= 1'b1;
      end
    end
  end

  logic request;

  assign request = req_sync && req_seen_low && !ack && (state == IDLE);

  // register decode
  logic        partition_space;
  logic [1:0]  partition;
  logic        known;
  logic [31:0] local_rdata;
  logic [31:0] frames;
  logic [3:0]  snap_iterations;
  logic        snap_early;
  logic [7:0]  snap_min;
  logic [18:0] snap_sum;

  assign partition_space = req_addr[7:4] == 4'h2;
  assign partition = req_addr[3:2];

  always_comb begin
    known = 1'b1;
    local_rdata = '0;
    case (req_addr)
      8'h00: local_rdata = ID;
      8'h01: local_rdata = {15'd0, early_en, threshold, min_iter, max_iter};
      8'h02: local_rdata = {29'd0, bist_fail, bist_done, bist_busy};
      8'h03: local_rdata = {19'd0, snap_early, snap_iterations, frames[7:0]};
      8'h04: local_rdata = {16'd0, snap_min, frames[7:0]};
      8'h05: local_rdata = {5'd0, snap_sum, frames[7:0]};
      8'h06: local_rdata = {bist_discard_count, malformed_count};
      8'h07: local_rdata = frames;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: local_rdata = bank_signature[req_addr[2:0]];
      default: known = 1'b0;
    endcase
  end

  // partition self-test agent
  logic       agent_active;
  logic       agent_pending;
  logic [7:0] timer;
  logic [3:0] polled;
  logic       poll_running;
  logic       poll_fail;
  logic [1:0] ring_partition;
  logic       settle_ring;
  logic [3:0] agent_mask;
  logic       own_start;

  // a ring write of 1 to bit 0 of a partition's register 0 starts that partition's own BIST; frame control
  // grants it only in an idle block, and the agent then polls that partition until its BIST has ended
  assign own_start = partition_space && req_write && req_addr[1:0] == 2'd0 && req_wdata[0];

  // access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      timer <= '0;
      polled <= '0;
      poll_running <= 1'b0;
      poll_fail <= 1'b0;
      agent_active <= 1'b0;
      agent_pending <= 1'b0;
      part_bist_fail <= 1'b0;
      ring_partition <= '0;
      settle_ring <= 1'b0;
      agent_mask <= '0;
      own_request <= 1'b0;
    end else begin
      cfg_valid <= '0;
      own_request <= 1'b0;
      if (timer != 8'd0) begin
        timer <= timer - 8'd1;
      end
      if (part_bist_start) begin
        agent_pending <= 1'b1;
        agent_active <= 1'b1;
        agent_mask <= 4'hF;
      end

      case (state)
        IDLE: begin
          if (request) begin
            cfg_addr <= req_addr[3:0] & 4'h3;
            cfg_wdata <= req_wdata;
            cfg_write <= req_write;
            ring_partition <= partition;
            settle_ring <= 1'b1;
            if (own_start) begin
              own_request <= 1'b1;
              state <= OWN_CHECK;
            end else if (partition_space) begin
              cfg_valid[partition] <= 1'b1;
              if (req_write) begin
                timer <= 8'd7;
                state <= SETTLE;
              end else begin
                timer <= CFG_TIMEOUT;
                state <= RING_CFG;
              end
            end else begin
              ack <= 1'b1;
              state <= ACK_HIGH;
            end
          end else if (agent_pending) begin
            agent_pending <= 1'b0;
            cfg_valid <= 4'hF;
            cfg_write <= 1'b1;
            cfg_addr <= 4'd0;
            cfg_wdata <= 32'd1;
            settle_ring <= 1'b0;
            poll_fail <= 1'b0;
            timer <= 8'd7;
            state <= SETTLE;
          end else if (agent_active && timer == 8'd0) begin
            cfg_valid <= agent_mask;
            cfg_write <= 1'b0;
            cfg_addr <= 4'd0;
            polled <= '0;
            poll_running <= 1'b0;
            timer <= CFG_TIMEOUT;
            state <= POLL;
          end
        end
        OWN_CHECK: begin
          if (own_grant) begin
            cfg_valid[ring_partition] <= 1'b1;
            agent_active <= 1'b1;
            agent_mask <= 4'b0001 << ring_partition;
            timer <= 8'd7;
            state <= SETTLE;
          end else if (own_refuse) begin
            ack <= 1'b1;
            state <= ACK_HIGH;
          end
        end
        RING_CFG: begin
          if (cfg_rvalid[ring_partition] || timer == 8'd0) begin
            ack <= 1'b1;
            state <= ACK_HIGH;
          end
        end
        SETTLE: begin
          if (timer == 8'd0) begin
            if (settle_ring) begin
              ack <= 1'b1;
              state <= ACK_HIGH;
            end else begin
              timer <= POLL_GAP;
              state <= IDLE;
            end
          end
        end
        ACK_HIGH: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        POLL: begin
          for (int p = 0; p < 4; p++) begin
            if (cfg_rvalid[p]) begin
              polled[p] <= 1'b1;
              if (cfg_rdata[p][0] || !cfg_rdata[p][1]) begin
                poll_running <= 1'b1;
              end
              if (cfg_rdata[p][2]) begin
                poll_fail <= 1'b1;
              end
            end
          end
          if ((polled | ~agent_mask) == 4'hF) begin
            if (!poll_running) begin
              agent_active <= 1'b0;
              part_bist_fail <= poll_fail;
            end
            timer <= POLL_GAP;
            state <= IDLE;
          end else if (timer == 8'd0) begin
            agent_active <= 1'b0;
            part_bist_fail <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign part_bist_busy = agent_active;

  // response bundle, loaded while ack is low
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !partition_space) begin
      rsp_rdata <= local_rdata;
      rsp_status <= known ? STATUS_OK : STATUS_UNKNOWN;
    end
    if (state == SETTLE && timer == 8'd0 && settle_ring) begin
      rsp_rdata <= req_wdata;
      rsp_status <= STATUS_OK;
    end
    if (state == OWN_CHECK && own_refuse) begin
      rsp_rdata <= req_wdata;
      rsp_status <= STATUS_REFUSED;
    end
    if (state == RING_CFG) begin
      rsp_rdata <= cfg_rdata[ring_partition];
      rsp_status <= (timer == 8'd0) ? STATUS_UNKNOWN : STATUS_OK;
    end
  end

  // control and status registers
  logic [3:0] clamped_max;

  always_comb begin
    clamped_max = req_wdata[3:0];
    if (req_wdata[3:0] == 4'd0) begin
      clamped_max = 4'd1;
    end else if (req_wdata[3:0] > 4'd8) begin
      clamped_max = 4'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_iter <= 4'd8;
      min_iter <= 4'd2;
      threshold <= 8'd24;
      early_en <= 1'b1;
      bist_request <= 1'b0;
      frames <= '0;
      snap_iterations <= '0;
      snap_early <= 1'b0;
      snap_min <= '0;
      snap_sum <= '0;
    end else begin
      bist_request <= 1'b0;
      if (state == IDLE && request && req_write) begin
        if (req_addr == 8'h01) begin
          max_iter <= clamped_max;
          min_iter <= req_wdata[7:4];
          threshold <= req_wdata[15:8];
          early_en <= req_wdata[16];
        end
        if (req_addr == 8'h02) begin
          bist_request <= req_wdata[0];
        end
      end
      if (status_valid) begin
        frames <= frames + 32'd1;
        snap_iterations <= status_iterations;
        snap_early <= status_early;
        snap_min <= status_min;
        snap_sum <= status_sum;
      end
    end
  end

endmodule
