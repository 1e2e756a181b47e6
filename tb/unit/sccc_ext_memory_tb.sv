module sccc_ext_memory_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sccc_dither_pkg::P;
  import sccc_dither_pkg::D;

  // unit 1 replays the plan of unit 0 with random freezes, unit 4 freezes too
  localparam int UNITS = 5;
  localparam int DEPTH [UNITS] = '{4, 4, 5, 8, 2};
  localparam bit FREEZE [UNITS] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
  localparam int LEN = 12288;
  localparam int DRAIN = 48;
  localparam int RANDOM_CYCLES = 3000;
  localparam int MAX_REPORTS = 12;

  localparam int CASE_NONE = 0;
  localparam int CASE_SAME_ROW = 1;
  localparam int CASE_HEAD = 2;
  localparam int CASE_QUEUED = 3;
  localparam int CASE_EDGE = 4;
  localparam int CASE_LATENCY = 5;
  localparam int CASE_VISIBLE = 6;
  localparam int CASE_RANDOM = 7;
  localparam int CASES = 8;

  typedef struct packed {
    logic [3:0]       inr_valid;
    logic [3:0][8:0]  inr_addr;
    logic [3:0][4:0]  inr_tag;
    logic [3:0]       inw_valid;
    logic [3:0][8:0]  inw_addr;
    logic [3:0][15:0] inw_data;
    logic [3:0]       otr_valid;
    logic [3:0][10:0] otr_step;
    logic [3:0]       otw_valid;
    logic [3:0][10:0] otw_addr;
    logic [3:0][15:0] otw_data;
  } request_t;

  typedef struct packed {
    logic [3:0]       inr_valid;
    logic [3:0][4:0]  inr_tag;
    logic [3:0][15:0] inr_data;
    logic [3:0]       otr_valid;
    logic [3:0][4:0]  otr_tag;
    logic [3:0][10:0] otr_addr;
    logic [3:0][15:0] otr_data;
  } response_t;

  // a queued request of the reference model
  typedef struct packed {
    logic [10:0] addr;
    logic [1:0]  part;
    logic [4:0]  tag;
    logic [15:0] data;
    logic [15:0] birth;
    logic [3:0]  kase;
  } entry_t;

  // a read whose data the bench states directly, beside the model
  typedef struct packed {
    logic [2:0]  unit;
    logic        outer;
    logic [15:0] leave;
    logic [1:0]  part;
    logic [4:0]  tag;
    logic [15:0] data;
  } claim_t;

  // clock, reset and phases
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clear_start = 1'b0;
  logic traffic = 1'b0;

  always #5 clk = ~clk;

  // plans, expectations and results
  request_t    plan [UNITS][LEN];
  logic [3:0]  plan_case [UNITS][LEN];
  int          plan_len [UNITS];
  int          stop [UNITS];
  int          at [UNITS];
  byte         load [UNITS][2][4][LEN];
  byte         occ [UNITS][2][4][LEN];
  response_t   expect_rsp [UNITS][LEN];
  logic [3:0]  expect_case [UNITS][LEN][2][4];
  response_t   actual [2][LEN];

  request_t         drive [UNITS];
  response_t        seen [UNITS];
  logic [UNITS-1:0] run = '1;
  logic [UNITS-1:0] clear_busy;
  int               rc [UNITS];
  int               freeze_left [UNITS];
  int               freeze_cycles [UNITS];
  int               freeze_bursts [UNITS];

  // the memory systems under test
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [3:0]       inr_rvalid;
    logic [3:0][4:0]  inr_rtag;
    logic [3:0][15:0] inr_rdata;
    logic [3:0]       otr_rvalid;
    logic [3:0][4:0]  otr_rtag;
    logic [3:0][10:0] otr_raddr;
    logic [3:0][15:0] otr_rdata;
    logic [7:0]       bist_busy;
    logic [7:0]       bist_done;
    logic [7:0]       bist_fail;
    logic [7:0][31:0] bist_signature;
    logic             test_enable;

    assign test_enable = 1'b0;
    assign drive[u] = (traffic && rc[u] < LEN) ? plan[u][rc[u]] : '0;

    sccc_ext_memory #(
      .COLLISION_DEPTH (DEPTH[u])
    ) u_memory (
      .*,
      .clk            (clk),
      .rst_n          (rst_n),
      .run            (run[u]),
      .inr_valid      (drive[u].inr_valid),
      .inr_addr       (drive[u].inr_addr),
      .inr_tag        (drive[u].inr_tag),
      .inr_rvalid     (inr_rvalid),
      .inr_rtag       (inr_rtag),
      .inr_rdata      (inr_rdata),
      .inw_valid      (drive[u].inw_valid),
      .inw_addr       (drive[u].inw_addr),
      .inw_data       (drive[u].inw_data),
      .otr_valid      (drive[u].otr_valid),
      .otr_step       (drive[u].otr_step),
      .otr_rvalid     (otr_rvalid),
      .otr_rtag       (otr_rtag),
      .otr_raddr      (otr_raddr),
      .otr_rdata      (otr_rdata),
      .otw_valid      (drive[u].otw_valid),
      .otw_addr       (drive[u].otw_addr),
      .otw_data       (drive[u].otw_data),
      .clear_start    (clear_start),
      .clear_busy     (clear_busy[u]),
      .bist_en        (1'b0),
      .bist_start     (8'h00),
      .bist_busy      (bist_busy),
      .bist_done      (bist_done),
      .bist_fail      (bist_fail),
      .bist_signature (bist_signature)
    );

    assign seen[u] = '{inr_valid: inr_rvalid, inr_tag: inr_rtag, inr_data: inr_rdata,
                       otr_valid: otr_rvalid, otr_tag: otr_rtag, otr_addr: otr_raddr,
                       otr_data: otr_rdata};
  end

  // random numbers, the same sequence in every simulator
  int unsigned seed = 32'h2545_f491;

  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(int n);
    return int'(draw() % n);
  endfunction

  // write data never repeats and is never the cleared value
  int unsigned data_count = 0;

  function automatic int fresh();
    int unsigned value;
    do begin
      data_count++;
      value = (data_count * 40503 + 12345) & 32'hffff;
    end while (value == 0);
    return int'(value);
  endfunction

  // interleaver and address fields
  int pi_of [2048];

  function automatic void build_tables();
    for (int k = 0; k < 2048; k++) begin
      pi_of[k] = int'((P * k + int'(D[k % 128])) % 2048);
    end
  endfunction

  function automatic int bank_of(int a);
    return (a >> 5) & 3;
  endfunction

  function automatic int row_of(int a);
    return ((a >> 7) << 5) | (a & 31);
  endfunction

  function automatic int addr_of(int b, int row);
    return ((row >> 5) << 7) | (b << 5) | (row & 31);
  endfunction

  // bench faults
  int    bench_faults = 0;
  string bench_first = "";

  function automatic void oops(string what);
    if (bench_faults == 0) bench_first = what;
    bench_faults++;
    $display("bench: %s", what);
  endfunction

  // plan building
  function automatic void mark(int u, int x, int kase);
    if (x < 0 || x >= LEN - DRAIN) begin
      oops($sformatf("unit %0d: request at cycle %0d outside the plan", u, x));
      return;
    end
    plan_case[u][x] = 4'(kase);
    if (x + 1 > plan_len[u]) plan_len[u] = x + 1;
  endfunction

  function automatic int outstanding(int u);
    return 8 + 2 * (DEPTH[u] - 1);
  endfunction

  // a partition keeps the tags of its outstanding outer reads apart
  function automatic bit tag_free(int u, int x, int p, int tag);
    for (int y = x - outstanding(u); y <= x + outstanding(u); y++) begin
      if (y >= 0 && y < LEN && plan[u][y].otr_valid[p] && int'(plan[u][y].otr_step[p][4:0]) == tag) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // queue occupancy at the end of each T-cycle, kind 0 = read queue, 1 = write queue
  function automatic bit fits(int u, int kind, int b, int t0);
    int o;
    int n;
    o = (t0 > 0) ? int'(occ[u][kind][b][t0 - 1]) : 0;
    for (int t = t0; t < LEN; t++) begin
      n = o - ((o > 0) ? 1 : 0) + int'(load[u][kind][b][t]) + ((t == t0) ? 1 : 0);
      if (n > DEPTH[u]) return 1'b0;
      if (t > t0 && n == int'(occ[u][kind][b][t])) return 1'b1;
      o = n;
    end
    return 1'b1;
  endfunction

  function automatic void occupy(int u, int kind, int b, int t0);
    int o;
    int n;
    o = (t0 > 0) ? int'(occ[u][kind][b][t0 - 1]) : 0;
    load[u][kind][b][t0]++;
    for (int t = t0; t < LEN; t++) begin
      n = o - ((o > 0) ? 1 : 0) + int'(load[u][kind][b][t]);
      if (t > t0 && n == int'(occ[u][kind][b][t])) break;
      occ[u][kind][b][t] = byte'(n);
      o = n;
    end
  endfunction

  // entries ahead of a request of partition p entering queue b in T-cycle t
  function automatic int ahead(int u, int kind, int b, int t, int p);
    int o;
    int n;
    request_t r;
    o = (t > 0) ? int'(occ[u][kind][b][t - 1]) : 0;
    n = o - ((o > 0) ? 1 : 0);
    r = plan[u][t - 3];
    for (int q = 0; q < p; q++) begin
      if (kind == 0 && r.otr_valid[q] && bank_of(pi_of[r.otr_step[q]]) == b) n++;
      if (kind == 1 && r.otw_valid[q] && bank_of(int'(r.otw_addr[q])) == b) n++;
    end
    return n;
  endfunction

  function automatic bit put_inr(int u, int x, int p, int row, int kase);
    if (plan[u][x].inr_valid[p]) return 1'b0;
    plan[u][x].inr_valid[p] = 1'b1;
    plan[u][x].inr_addr[p] = 9'(row);
    plan[u][x].inr_tag[p] = 5'(x);
    mark(u, x, kase);
    return 1'b1;
  endfunction

  function automatic bit put_inw(int u, int x, int p, int row, int data, int kase);
    if (plan[u][x].inw_valid[p]) return 1'b0;
    plan[u][x].inw_valid[p] = 1'b1;
    plan[u][x].inw_addr[p] = 9'(row);
    plan[u][x].inw_data[p] = 16'(data);
    mark(u, x, kase);
    return 1'b1;
  endfunction

  function automatic bit put_otr(int u, int x, int p, int step, int kase);
    int b;
    b = bank_of(pi_of[step]);
    if (((step >> 5) & 3) != p) return 1'b0;
    if (plan[u][x].otr_valid[p] || !tag_free(u, x, p, step & 31) || !fits(u, 0, b, x + 3)) return 1'b0;
    plan[u][x].otr_valid[p] = 1'b1;
    plan[u][x].otr_step[p] = 11'(step);
    occupy(u, 0, b, x + 3);
    mark(u, x, kase);
    return 1'b1;
  endfunction

  function automatic bit put_otw(int u, int x, int p, int a, int data, int kase);
    int b;
    b = bank_of(a);
    if (plan[u][x].otw_valid[p] || !fits(u, 1, b, x + 3)) return 1'b0;
    plan[u][x].otw_valid[p] = 1'b1;
    plan[u][x].otw_addr[p] = 11'(a);
    plan[u][x].otw_data[p] = 16'(data);
    occupy(u, 1, b, x + 3);
    mark(u, x, kase);
    return 1'b1;
  endfunction

  function automatic void must(bit placed, string what);
    if (!placed) oops($sformatf("could not place %s", what));
  endfunction

  // a step of partition p whose word lies in bank b, with a tag free around cycle x
  function automatic int pick_step(int u, int p, int b, int x);
    int first;
    int s;
    int k;
    first = below(32);
    for (int i = 0; i < 32; i++) begin
      s = (first + i) % 32;
      k = 128 * below(16) + 32 * p + s;
      if (bank_of(pi_of[k]) == b && tag_free(u, x, p, s)) return k;
    end
    return -1;
  endfunction

  // fill bank b's queue until w requests are ahead of the one partition p_last sends at cycle x
  function automatic void crowd(int u, int kind, int b, int x, int p_last, int w, int avoid, int kase);
    int k;
    int a;
    for (int j = 0; j <= 4; j++) begin
      for (int q = 0; q < 4; q++) begin
        if (ahead(u, kind, b, x + 3, p_last) >= w) break;
        if (j == 0 && q >= p_last) break;
        if (kind == 0) begin
          k = pick_step(u, q, b, x - j);
          if (k >= 0 && pi_of[k] != avoid) void'(put_otr(u, x - j, q, k, kase));
        end else begin
          a = addr_of(b, below(512));
          if (a != avoid) void'(put_otw(u, x - j, q, a, fresh(), kase));
        end
      end
    end
    if (ahead(u, kind, b, x + 3, p_last) != w) begin
      oops($sformatf("unit %0d: could not queue %0d requests ahead in bank %0d at cycle %0d", u, w, b, x));
    end
  endfunction

  // reads checked against a plain statement of visibility
  claim_t claims [$];

  function automatic void claim(int u, bit outer, int x, int p, int tag, int data);
    claims.push_back('{unit: 3'(u), outer: outer, leave: 16'(x), part: 2'(p), tag: 5'(tag), data: 16'(data)});
  endfunction

  // isolated reads of the latency case
  claim_t lone [$];

  // a: a queued outer read meets an inner write of its row on the other port
  function automatic void build_same_row(int u);
    int x;
    int k;
    int a;
    int row;
    for (int w = 0; w < DEPTH[u]; w++) begin
      for (int b = 0; b < 4; b++) begin
        x = at[u] + 8;
        k = pick_step(u, 3, b, x);
        if (k < 0) begin
          oops("no step for the same-row case");
          continue;
        end
        a = pi_of[k];
        row = row_of(a);
        must(put_inw(u, at[u], b, row, fresh(), CASE_SAME_ROW), "older inner write");
        must(put_otr(u, x, 3, k, CASE_SAME_ROW), "queued outer read");
        crowd(u, 0, b, x, 3, w, a, CASE_SAME_ROW);
        must(put_inw(u, x + w, b, row, fresh(), CASE_SAME_ROW), "same-row inner write");
        at[u] = x + w + 28;
      end
    end
  endfunction

  // b: an inner read meets a queued outer write of its row issuing on port B
  function automatic void build_head(int u);
    int x;
    int a;
    int row;
    for (int w = 0; w < DEPTH[u]; w++) begin
      for (int b = 0; b < 4; b++) begin
        x = at[u] + 8;
        a = addr_of(b, below(512));
        row = row_of(a);
        must(put_otw(u, at[u], below(4), a, fresh(), CASE_HEAD), "older outer write");
        crowd(u, 1, b, x, 3, w, a, CASE_HEAD);
        must(put_otw(u, x, 3, a, fresh(), CASE_HEAD), "queued outer write");
        must(put_inr(u, x + w, b, row, CASE_HEAD), "inner read at the write's issue");
        must(put_inr(u, x + w + 12, b, row, CASE_HEAD), "inner read after the write");
        at[u] = x + w + 28;
      end
    end
  endfunction

  // c: inner reads while several writes to their word sit in the write queue
  function automatic void build_queued(int u);
    int x0;
    int a;
    int row;
    int other;
    for (int b = 0; b < 4; b++) begin
      x0 = at[u] + 4;
      a = addr_of(b, below(512));
      row = row_of(a);
      // two partitions write the word in one cycle, the higher one is newer
      void'(put_otw(u, x0, 1, a, fresh(), CASE_QUEUED));
      void'(put_otw(u, x0, 2, a, fresh(), CASE_QUEUED));
      for (int i = 0; i < DEPTH[u] + 3; i++) begin
        void'(put_otw(u, x0 + i, (i + 3) % 4, a, fresh(), CASE_QUEUED));
        for (int q = 0; q < 4; q++) begin
          other = addr_of(b, (row + 1 + below(511)) % 512);
          void'(put_otw(u, x0 + i, q, other, fresh(), CASE_QUEUED));
        end
      end
      for (int x = x0 - 2; x < x0 + 2 * DEPTH[u] + 8; x++) begin
        must(put_inr(u, x, b, row, CASE_QUEUED), "inner read of a queued word");
      end
      at[u] = x0 + 2 * DEPTH[u] + 30;
    end
  endfunction

  // d: writes with T-cycle m-2, m-1 (visible) and m, m+1 (not visible) around a read in bank cycle m
  function automatic void build_edge(int u);
    int x;
    int xw;
    int k;
    int a;
    int row;
    int w;
    // array A, the outer write waits in its queue or not
    for (int b = 0; b < 4; b++) begin
      for (int dt = -2; dt <= 1; dt++) begin
        for (int busy = 0; busy < 2; busy++) begin
          x = at[u] + 8;
          xw = x + 1 + dt;
          a = addr_of(b, below(512));
          row = row_of(a);
          must(put_otw(u, at[u], 0, a, fresh(), CASE_EDGE), "older outer write");
          if (busy == 1) crowd(u, 1, b, xw, 3, DEPTH[u] - 1, a, CASE_EDGE);
          must(put_otw(u, xw, 3, a, fresh(), CASE_EDGE), "outer write near the read");
          must(put_inr(u, x, b, row, CASE_EDGE), "inner read at the edge");
          at[u] = x + DEPTH[u] + 28;
        end
      end
    end
    // array B, the outer read waits 0 or Q-1
    for (int b = 0; b < 4; b++) begin
      for (int dt = -2; dt <= 1; dt++) begin
        for (int busy = 0; busy < 2; busy++) begin
          w = busy * (DEPTH[u] - 1);
          x = at[u] + 8;
          k = pick_step(u, 3, b, x);
          if (k < 0) begin
            oops("no step for the edge case");
            continue;
          end
          a = pi_of[k];
          row = row_of(a);
          must(put_inw(u, at[u], b, row, fresh(), CASE_EDGE), "older inner write");
          must(put_otr(u, x, 3, k, CASE_EDGE), "outer read at the edge");
          crowd(u, 0, b, x, 3, w, a, CASE_EDGE);
          // bank cycle m = x + 4 + w, the write leaves at m + dt - 3
          must(put_inw(u, x + 1 + w + dt, b, row, fresh(), CASE_EDGE), "inner write near the read");
          at[u] = x + w + 28;
        end
      end
    end
  endfunction

  // e: lone reads, response at the port 7 cycles after the request left the partition
  function automatic void build_latency(int u);
    int x;
    int k;
    for (int p = 0; p < 4; p++) begin
      x = at[u] + 2;
      must(put_inr(u, x, p, below(512), CASE_LATENCY), "lone inner read");
      lone.push_back('{unit: 3'(u), outer: 1'b0, leave: 16'(x), part: 2'(p), tag: 5'(x), data: '0});
      at[u] = x + 14;
    end
    for (int p = 0; p < 4; p++) begin
      x = at[u] + 2;
      k = pick_step(u, p, below(4), x);
      must(k >= 0 && put_otr(u, x, p, k, CASE_LATENCY), "lone outer read");
      lone.push_back('{unit: 3'(u), outer: 1'b1, leave: 16'(x), part: 2'(p), tag: 5'(k), data: '0});
      at[u] = x + 14;
    end
  endfunction

  // f: reads leaving from 2 cycles before to 12 cycles after a write
  function automatic void build_visible(int u);
    int xw;
    int x;
    int k;
    int a;
    int row;
    int data;
    for (int b = 0; b < 4; b++) begin
      xw = at[u] + 8;
      a = addr_of(b, below(512));
      row = row_of(a);
      data = fresh();
      crowd(u, 1, b, xw, 3, DEPTH[u] - 1, a, CASE_VISIBLE);
      must(put_otw(u, xw, 3, a, data, CASE_VISIBLE), "outer write behind a full queue");
      for (int d = -2; d <= 12; d++) begin
        must(put_inr(u, xw + d, b, row, CASE_VISIBLE), "inner read after the write");
        if (d >= 4) claim(u, 1'b0, xw + d, b, xw + d, data);
      end
      at[u] = xw + 40;
    end
    for (int d = -2; d <= 12; d++) begin
      for (int wait_ahead = 0; wait_ahead < DEPTH[u]; wait_ahead += DEPTH[u] - 1) begin
        xw = at[u] + 8;
        x = xw + d;
        k = pick_step(u, 3, below(4), x);
        if (k < 0) begin
          oops("no step for the visibility case");
          continue;
        end
        a = pi_of[k];
        row = row_of(a);
        data = fresh();
        must(put_inw(u, xw, bank_of(a), row, data, CASE_VISIBLE), "inner write before the read");
        must(put_otr(u, x, 3, k, CASE_VISIBLE), "outer read after the write");
        crowd(u, 0, bank_of(a), x, 3, wait_ahead, a, CASE_VISIBLE);
        if (d >= 4) claim(u, 1'b1, x, 3, k & 31, data);
        at[u] = xw + ((d > 0) ? d : 0) + 32;
      end
    end
  endfunction

  // random traffic on four rows per bank
  function automatic void build_random(int u);
    int hot_step [4][4];
    int hot_rows [4][4];
    int hot_count [4];
    int start;
    int b;
    int k;
    int a;
    for (int q = 0; q < 4; q++) hot_count[q] = 0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        hot_step[p][c] = -1;
        for (int i = 0; i < 32 && hot_step[p][c] < 0; i++) begin
          k = 128 * below(16) + 32 * p + i;
          if (bank_of(pi_of[k]) == c) begin
            hot_step[p][c] = k;
            hot_rows[c][hot_count[c]] = row_of(pi_of[k]);
            hot_count[c]++;
          end
        end
      end
    end
    start = at[u] + 4;
    for (int x = start; x < start + RANDOM_CYCLES; x++) begin
      for (int p = 0; p < 4; p++) begin
        if (below(100) < 45) begin
          void'(put_inr(u, x, p, (below(100) < 80 && hot_count[p] > 0) ? hot_rows[p][below(hot_count[p])] : below(512),
                        CASE_RANDOM));
        end
        if (below(100) < 40) begin
          void'(put_inw(u, x, p, (below(100) < 80 && hot_count[p] > 0) ? hot_rows[p][below(hot_count[p])] : below(512),
                        fresh(), CASE_RANDOM));
        end
        if (below(100) < 45) begin
          b = below(4);
          k = (below(100) < 80) ? hot_step[p][b] : -1;
          if (k < 0 || !tag_free(u, x, p, k & 31)) k = pick_step(u, p, b, x);
          if (k >= 0) void'(put_otr(u, x, p, k, CASE_RANDOM));
        end
        if (below(100) < 40) begin
          b = below(4);
          a = (below(100) < 80 && hot_count[b] > 0) ? addr_of(b, hot_rows[b][below(hot_count[b])]) : below(2048);
          void'(put_otw(u, x, p, a, fresh(), CASE_RANDOM));
        end
      end
    end
    at[u] = start + RANDOM_CYCLES + 8;
  endfunction

  // reference model: queues, value rule and return order, in run cycles
  logic [15:0] word_a [2048];
  logic [15:0] word_b [2048];
  entry_t      read_queue [4][$];
  entry_t      write_queue [4][$];
  entry_t      return_queue [4][$];
  entry_t      flight [3][4];
  bit          flight_valid [3][4];

  int cover_same_row [CASES][8];
  int cover_head [CASES][8];
  int cover_queued [CASES];
  int cover_several [CASES];
  int cover_tie [CASES];
  int cover_early_a [CASES];
  int cover_late_a [CASES];
  int cover_late_b [CASES];
  int cover_returned_late [CASES];

  function automatic void predict(int u);
    request_t enter;
    request_t access;
    entry_t   e;
    int       a;
    int       kase;
    int       hits;
    int       births [$];
    int       slot;

    for (int i = 0; i < 2048; i++) begin
      word_a[i] = '0;
      word_b[i] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      read_queue[b].delete();
      write_queue[b].delete();
      return_queue[b].delete();
      for (int s = 0; s < 3; s++) flight_valid[s][b] = 1'b0;
    end
    for (int t = 0; t < LEN; t++) begin
      expect_rsp[u][t] = '0;
    end

    for (int t = 0; t < LEN; t++) begin
      enter = (t >= 3) ? plan[u][t - 3] : '0;
      access = (t >= 4) ? plan[u][t - 4] : '0;

      // inner reads in bank cycle t
      for (int p = 0; p < 4; p++) begin
        if (access.inr_valid[p]) begin
          a = addr_of(p, int'(access.inr_addr[p]));
          kase = int'(plan_case[u][t - 4]);
          hits = 0;
          births.delete();
          for (int i = 0; i < write_queue[p].size(); i++) begin
            e = write_queue[p][i];
            if (int'(e.addr) == a) begin
              hits++;
              for (int j = 0; j < births.size(); j++) if (births[j] == int'(e.birth)) cover_tie[kase]++;
              births.push_back(int'(e.birth));
              if (int'(e.birth) == t - 1) cover_early_a[kase]++;
            end
          end
          if (hits > 0) cover_queued[kase]++;
          if (hits > 1) cover_several[kase]++;
          if (write_queue[p].size() > 0 && int'(write_queue[p][0].addr) == a) begin
            cover_head[kase][t - int'(write_queue[p][0].birth) - 1]++;
          end
          for (int q = 0; q < 4; q++) begin
            if (enter.otw_valid[q] && int'(enter.otw_addr[q]) == a) cover_late_a[kase]++;
          end
          if (t + 3 < LEN) begin
            expect_rsp[u][t + 3].inr_valid[p] = 1'b1;
            expect_rsp[u][t + 3].inr_tag[p] = access.inr_tag[p];
            expect_rsp[u][t + 3].inr_data[p] = word_a[a];
            expect_case[u][t + 3][0][p] = 4'(kase);
          end
        end
      end

      // queue heads go to port B
      slot = t % 3;
      for (int b = 0; b < 4; b++) begin
        flight_valid[slot][b] = 1'b0;
        if (write_queue[b].size() > 0) void'(write_queue[b].pop_front());
        if (read_queue[b].size() > 0) begin
          e = read_queue[b].pop_front();
          a = int'(e.addr);
          kase = int'(e.kase);
          if (access.inw_valid[b] && addr_of(b, int'(access.inw_addr[b])) == a) begin
            cover_same_row[kase][t - int'(e.birth) - 1]++;
          end
          if (enter.inw_valid[b] && addr_of(b, int'(enter.inw_addr[b])) == a) cover_late_b[kase]++;
          e.data = word_b[a];
          e.birth = 16'(t);
          flight[slot][b] = e;
          flight_valid[slot][b] = 1'b1;
        end
      end

      // return queues, the head is the output register
      for (int p = 0; p < 4; p++) begin
        if (return_queue[p].size() > 0) begin
          e = return_queue[p].pop_front();
          if (t > int'(e.birth) + 3) cover_returned_late[int'(e.kase)]++;
          expect_rsp[u][t].otr_valid[p] = 1'b1;
          expect_rsp[u][t].otr_tag[p] = e.tag;
          expect_rsp[u][t].otr_addr[p] = e.addr;
          expect_rsp[u][t].otr_data[p] = e.data;
          expect_case[u][t][1][p] = e.kase;
        end
      end
      slot = (t + 1) % 3;
      for (int b = 0; b < 4; b++) begin
        if (t >= 2 && flight_valid[slot][b]) begin
          return_queue[flight[slot][b].part].push_back(flight[slot][b]);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (return_queue[p].size() > DEPTH[u]) oops($sformatf("unit %0d: return queue %0d overflows at %0d", u, p, t));
      end

      // writes with T-cycle t, then requests entering the queues in partition order
      for (int p = 0; p < 4; p++) begin
        if (enter.inw_valid[p]) word_b[addr_of(p, int'(enter.inw_addr[p]))] = enter.inw_data[p];
        if (enter.otw_valid[p]) word_a[enter.otw_addr[p]] = enter.otw_data[p];
      end
      for (int p = 0; p < 4; p++) begin
        kase = (t >= 3) ? int'(plan_case[u][t - 3]) : CASE_NONE;
        if (enter.otr_valid[p]) begin
          a = pi_of[enter.otr_step[p]];
          read_queue[bank_of(a)].push_back('{addr: 11'(a), part: 2'(p), tag: enter.otr_step[p][4:0], data: '0,
                                            birth: 16'(t), kase: 4'(kase)});
        end
        if (enter.otw_valid[p]) begin
          a = int'(enter.otw_addr[p]);
          write_queue[bank_of(a)].push_back('{addr: 11'(a), part: 2'(p), tag: '0, data: enter.otw_data[p],
                                             birth: 16'(t), kase: 4'(kase)});
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (read_queue[b].size() > DEPTH[u] || write_queue[b].size() > DEPTH[u]) begin
          oops($sformatf("unit %0d: plan overflows a queue of bank %0d at %0d", u, b, t));
        end
      end
    end
  endfunction

  // plain statements against the expectations
  int claims_held = 0;
  int lone_on_time = 0;

  function automatic bit answered(claim_t c, int delay, bit use_data);
    response_t r;
    int u;
    int t;
    u = int'(c.unit);
    t = int'(c.leave) + delay;
    if (t >= LEN) return 1'b0;
    r = expect_rsp[u][t];
    if (c.outer) begin
      return r.otr_valid[c.part] && r.otr_tag[c.part] == c.tag && (!use_data || r.otr_data[c.part] == c.data);
    end
    return r.inr_valid[c.part] && r.inr_tag[c.part] == c.tag && (!use_data || r.inr_data[c.part] == c.data);
  endfunction

  function automatic void check_claims();
    bit held;
    foreach (claims[i]) begin
      held = 1'b0;
      for (int delay = 7; delay <= 7 + 2 * (DEPTH[claims[i].unit] - 1); delay++) begin
        if (answered(claims[i], delay, 1'b1)) held = 1'b1;
      end
      if (held) claims_held++;
      else oops($sformatf("unit %0d: read leaving at %0d misses the write left 4 or more cycles before",
                          claims[i].unit, claims[i].leave));
    end
    foreach (lone[i]) begin
      if (answered(lone[i], 7, 1'b0)) lone_on_time++;
      else oops($sformatf("unit %0d: lone read leaving at %0d is not due 7 cycles later", lone[i].unit, lone[i].leave));
    end
  endfunction

  // scoreboard, in run cycles
  int checked [CASES];
  int failed [CASES];
  int failed_unit [UNITS];
  int checked_unit [UNITS];
  int reports = 0;

  function automatic int case_at(int u, int x);
    return (x >= 0 && x < LEN) ? int'(plan_case[u][x]) : CASE_NONE;
  endfunction

  function automatic void report(int u, int c, int kase, string port, int p, string what);
    failed[kase]++;
    failed_unit[u]++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL unit %0d (depth %0d) run cycle %0d case %0d %s response of partition %0d: %s",
               u, DEPTH[u], c, kase, port, p, what);
    end
    reports++;
  endfunction

  function automatic void check(int u, int c);
    response_t e;
    response_t g;
    int        kase;
    e = expect_rsp[u][c];
    g = seen[u];
    for (int p = 0; p < 4; p++) begin
      if (e.inr_valid[p] || g.inr_valid[p] !== 1'b0) begin
        kase = e.inr_valid[p] ? int'(expect_case[u][c][0][p]) : case_at(u, c - 7);
        checked[kase]++;
        checked_unit[u]++;
        if (g.inr_valid[p] !== e.inr_valid[p]) begin
          report(u, c, kase, "inner", p, $sformatf("valid %b, expected %b", g.inr_valid[p], e.inr_valid[p]));
        end else if ($isunknown(g.inr_data[p]) || $isunknown(g.inr_tag[p])) begin
          report(u, c, kase, "inner", p, $sformatf("X in tag %h data %h, expected data %h", g.inr_tag[p],
                                                   g.inr_data[p], e.inr_data[p]));
        end else if (g.inr_tag[p] != e.inr_tag[p] || g.inr_data[p] != e.inr_data[p]) begin
          report(u, c, kase, "inner", p, $sformatf("tag %0d data %h, expected tag %0d data %h", g.inr_tag[p],
                                                   g.inr_data[p], e.inr_tag[p], e.inr_data[p]));
        end
      end
      if (e.otr_valid[p] || g.otr_valid[p] !== 1'b0) begin
        kase = e.otr_valid[p] ? int'(expect_case[u][c][1][p]) : case_at(u, c - 7);
        checked[kase]++;
        checked_unit[u]++;
        if (g.otr_valid[p] !== e.otr_valid[p]) begin
          report(u, c, kase, "outer", p, $sformatf("valid %b, expected %b", g.otr_valid[p], e.otr_valid[p]));
        end else if ($isunknown(g.otr_data[p]) || $isunknown(g.otr_tag[p]) || $isunknown(g.otr_addr[p])) begin
          report(u, c, kase, "outer", p, $sformatf("X in tag %h address %h data %h, expected data %h",
                                                   g.otr_tag[p], g.otr_addr[p], g.otr_data[p], e.otr_data[p]));
        end else if (g.otr_tag[p] != e.otr_tag[p] || g.otr_addr[p] != e.otr_addr[p]
                     || g.otr_data[p] != e.otr_data[p]) begin
          report(u, c, kase, "outer", p, $sformatf("tag %0d address %0d data %h, expected tag %0d address %0d data %h",
                                                   g.otr_tag[p], g.otr_addr[p], g.otr_data[p], e.otr_tag[p],
                                                   e.otr_addr[p], e.otr_data[p]));
        end
      end
    end
  endfunction

  // freeze: bursts of 1 to 6 held cycles
  function automatic bit next_run(int u);
    if (!FREEZE[u]) return 1'b1;
    if (freeze_left[u] > 0) begin
      freeze_left[u]--;
      freeze_cycles[u]++;
      return 1'b0;
    end
    if (below(100) < 12) begin
      freeze_left[u] = below(6);
      freeze_cycles[u]++;
      freeze_bursts[u]++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // outputs are sampled at the rising edge, the bench's own inputs change at the
  // falling edge because the gated run clock rises a delta after clk
  logic [UNITS-1:0] sampled = '0;

  always @(posedge clk) begin
    if (traffic) begin
      for (int u = 0; u < UNITS; u++) begin
        if (run[u] && rc[u] < stop[u]) begin
          check(u, rc[u]);
          if (u < 2) actual[u][rc[u]] = seen[u];
          sampled[u] = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      for (int u = 0; u < UNITS; u++) begin
        if (sampled[u]) rc[u] = rc[u] + 1;
        sampled[u] = 1'b0;
        run[u] = (rc[u] < stop[u]) ? next_run(u) : 1'b1;
      end
    end
  end

  // summary
  function automatic int total(int values [CASES]);
    int sum;
    sum = 0;
    for (int i = 0; i < CASES; i++) sum += values[i];
    return sum;
  endfunction

  function automatic int all_waits(int kase);
    int sum;
    sum = 0;
    for (int w = 0; w < 8; w++) sum += cover_same_row[kase][w];
    return sum;
  endfunction

  function automatic string wait_list(int kase, bit head);
    string text;
    int    n;
    text = "";
    for (int w = 0; w < 8; w++) begin
      n = head ? cover_head[kase][w] : cover_same_row[kase][w];
      text = {text, $sformatf(" %0d:%0d", w, n)};
    end
    return text;
  endfunction

  function automatic string verdict(int kase);
    return $sformatf("%0d responses checked, %0d failed", checked[kase], failed[kase]);
  endfunction

  initial begin
    int    twin_compared;
    int    twin_differ;
    int    cycles;
    bit    pass;
    string reason;

    // reset with an edge, so that registers without a clock yet are cleared too
    #1 rst_n = 1'b0;

    build_tables();
    for (int u = 0; u < UNITS; u++) begin
      plan_len[u] = 0;
      at[u] = 4;
      rc[u] = 0;
      freeze_left[u] = 0;
      freeze_cycles[u] = 0;
      freeze_bursts[u] = 0;
      failed_unit[u] = 0;
      checked_unit[u] = 0;
      for (int x = 0; x < LEN; x++) begin
        plan[u][x] = '0;
        plan_case[u][x] = 4'(CASE_NONE);
        for (int k = 0; k < 2; k++) begin
          for (int b = 0; b < 4; b++) begin
            load[u][k][b][x] = 0;
            occ[u][k][b][x] = 0;
          end
        end
      end
    end
    for (int c = 0; c < CASES; c++) begin
      checked[c] = 0;
      failed[c] = 0;
      cover_queued[c] = 0;
      cover_several[c] = 0;
      cover_tie[c] = 0;
      cover_early_a[c] = 0;
      cover_late_a[c] = 0;
      cover_late_b[c] = 0;
      cover_returned_late[c] = 0;
      for (int w = 0; w < 8; w++) begin
        cover_same_row[c][w] = 0;
        cover_head[c][w] = 0;
      end
    end

    // plans, unit 1 takes the plan of unit 0
    for (int u = 0; u < UNITS; u++) begin
      if (u == 1) continue;
      build_latency(u);
      build_same_row(u);
      build_head(u);
      build_queued(u);
      build_edge(u);
      build_visible(u);
      build_random(u);
    end
    plan_len[1] = plan_len[0];
    for (int x = 0; x < LEN; x++) begin
      plan[1][x] = plan[0][x];
      plan_case[1][x] = plan_case[0][x];
    end
    for (int u = 0; u < UNITS; u++) begin
      stop[u] = plan_len[u] + DRAIN;
      predict(u);
    end
    check_claims();

    // reset and bank clearing, inputs change on the falling edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    @(negedge clk);
    while (clear_busy != '0) @(negedge clk);
    repeat (2) @(negedge clk);
    traffic = 1'b1;

    cycles = 0;
    while (cycles < 4 * LEN) begin
      bit done;
      done = 1'b1;
      for (int u = 0; u < UNITS; u++) if (rc[u] < stop[u]) done = 1'b0;
      if (done) break;
      @(posedge clk);
      cycles++;
    end

    // freeze: the frozen twin gives what unit 0 gives, run cycle by run cycle
    twin_compared = 0;
    twin_differ = 0;
    for (int c = 0; c < stop[0] && c < rc[1]; c++) begin
      twin_compared++;
      if (actual[0][c] !== actual[1][c]) begin
        if (twin_differ < 4) $display("FAIL freeze: run cycle %0d differs between unit 0 and its frozen twin", c);
        twin_differ++;
      end
    end

    $display("units: depth %0d, %0d (frozen twin of unit 0), %0d, %0d, %0d (frozen); plan %0d, %0d, %0d, %0d, %0d run cycles",
             DEPTH[0], DEPTH[1], DEPTH[2], DEPTH[3], DEPTH[4], stop[0], stop[1], stop[2], stop[3], stop[4]);
    $display("case a same-row read and write in one cycle: %s; queued reads meeting an inner write of their row, by wait%s",
             verdict(CASE_SAME_ROW), wait_list(CASE_SAME_ROW, 1'b0));
    $display("case b inner read at the issue of a queued write: %s; inner reads meeting the issuing write, by the write's wait%s",
             verdict(CASE_HEAD), wait_list(CASE_HEAD, 1'b1));
    $display("case c newest queued write: %s; inner reads with 1+ queued writes of their word %0d, 2+ %0d, two in one T-cycle %0d",
             verdict(CASE_QUEUED), cover_queued[CASE_QUEUED], cover_several[CASE_QUEUED], cover_tie[CASE_QUEUED]);
    $display("case d T-cycle edges: %s; array A write at m-1 %0d, at m %0d; array B write at m-1 %0d, at m %0d",
             verdict(CASE_EDGE), cover_early_a[CASE_EDGE], cover_late_a[CASE_EDGE],
             all_waits(CASE_EDGE), cover_late_b[CASE_EDGE]);
    $display("case e latency: %s; %0d of %0d lone reads due and answered 7 cycles after leaving (partition register at 8)",
             verdict(CASE_LATENCY), lone_on_time, lone.size());
    $display("case f write visibility: %s; %0d of %0d reads leaving 4 or more cycles after a write return it",
             verdict(CASE_VISIBLE), claims_held, claims.size());
    $display("case g freeze: %0d and %0d held cycles in %0d and %0d bursts, %0d responses checked, %0d failed; %0d run cycles equal to the unfrozen unit, %0d differ",
             freeze_cycles[1], freeze_cycles[4], freeze_bursts[1], freeze_bursts[4],
             checked_unit[1] + checked_unit[4], failed_unit[1] + failed_unit[4], twin_compared - twin_differ, twin_differ);
    $display("random: %s; same-row meetings by wait%s; queue forwards %0d; late returns %0d",
             verdict(CASE_RANDOM), wait_list(CASE_RANDOM, 1'b0), cover_queued[CASE_RANDOM],
             cover_returned_late[CASE_RANDOM]);

    // verdict
    pass = 1'b1;
    reason = "";
    if (bench_faults != 0) begin
      pass = 1'b0;
      reason = $sformatf("bench: %s", bench_first);
    end else if (cycles >= 4 * LEN) begin
      pass = 1'b0;
      reason = "time-out";
    end else if (total(failed) != 0) begin
      pass = 1'b0;
      reason = $sformatf("%0d responses wrong", total(failed));
    end else if (twin_differ != 0) begin
      pass = 1'b0;
      reason = "freeze changed results";
    end else if (total(checked) == 0 || twin_compared == 0 || freeze_cycles[1] == 0) begin
      pass = 1'b0;
      reason = "nothing checked";
    end else if (cover_same_row[CASE_SAME_ROW][3] == 0 || cover_same_row[CASE_SAME_ROW][4] == 0
                 || cover_head[CASE_HEAD][3] == 0 || cover_head[CASE_HEAD][4] == 0
                 || cover_several[CASE_QUEUED] == 0 || cover_tie[CASE_QUEUED] == 0
                 || cover_early_a[CASE_EDGE] == 0 || cover_late_a[CASE_EDGE] == 0 || cover_late_b[CASE_EDGE] == 0
                 || lone_on_time != lone.size() || claims_held != claims.size()
                 || all_waits(CASE_RANDOM) == 0) begin
      pass = 1'b0;
      reason = "a case did not reach its condition";
    end
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL %s", reason);
    $finish;
  end

endmodule
