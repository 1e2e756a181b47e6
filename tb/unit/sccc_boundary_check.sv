// Bound into every sccc_part with sccc_boundary_bind.sv. It watches the partition's frame control
// inputs and the pins of its LLR macro, and checks every boundary value that the decode reads from
// the spare bits against the schedule of the specification (sections Windows and schedule,
// Boundary values and Partition).
module sccc_boundary_check (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  part_id,
  input logic        fc_run,
  input logic        fc_adv,
  input logic        fc_start,
  input logic        mem_men,
  input logic        mem_wen,
  input logic        mem_ren,
  input logic [7:0]  mem_addr,
  input logic [63:0] mem_din,
  input logic [63:0] mem_bm,
  input logic [63:0] mem_dout,
  input logic        bist_en
);

  localparam logic [63:0] SPARE_MASK = {16'hffff, 48'h0};
  localparam logic [63:0] BEAT_MASK = {16'h0, {48{1'b1}}};
  localparam int MAX_ITER = 9;

  // a boundary read is taken as such when it lies within this many steps of its place in the step table
  localparam int TOLERANCE = 4;

  // steps of the boundary reads within their slot, words 0 to 5
  localparam int READ_STEP [6] = '{29, 2, 6, 9, 13, 17};

  // frame state from the partition's inputs
  bit run_seen;
  bit frame_active;
  int tau;
  int iterations_checked;
  int active_half;

  // writes of the spare bits in the current frame of each half
  int         write_count [2][16][6];
  logic [15:0] written [2][16][6];
  bit         written_valid [2][16][6];
  bit         checked [MAX_ITER+1][16][6];

  // read data checked one clock after the read
  bit         data_pending;
  logic [15:0] data_expected;
  int         data_window;
  int         data_word;

  int frames_checked;
  int reads_checked;
  int offset_low;
  int offset_high;
  bit failed;

  function automatic int window_of(input int local_window);
    return 4 * local_window + int'(part_id);
  endfunction

  function automatic string kind_of(input int word);
    return word < 3 ? "alpha" : "beta";
  endfunction

  // iteration of the frame whose write a read for iteration i must see, or -1 where the value is not used
  function automatic int source_iteration(input int word, input int local_window, input int iteration);
    int window;
    window = window_of(local_window);
    if (iteration < 2)
      return -1;
    if (word < 3) begin
      if (window != 0)
        return iteration - 1;
      // inner alpha of window 0 is the known start, the outer one wraps from two iterations back
      if (word == 0 || iteration < 3)
        return -1;
      return iteration - 2;
    end
    if (window != 63)
      return iteration - 1;
    // inner beta of window 63 is equal metrics, the outer one comes from window 0 of the same iteration
    if (word == 3)
      return -1;
    return iteration;
  endfunction

  task automatic report_failure(input string text);
    failed = 1'b1;
    $display("BOUNDARY FAIL partition %0d, frame step %0d: %s", part_id, tau, text);
    $error("boundary check failed");
  endtask

  task automatic clear_half(input int half);
    for (int l = 0; l < 16; l++)
      for (int b = 0; b < 6; b++) begin
        write_count[half][l][b] = 0;
        written_valid[half][l][b] = 1'b0;
      end
  endtask

  // every boundary value that iteration i uses must have been read in its slot
  task automatic check_iteration(input int iteration);
    for (int l = 0; l < 16; l++)
      for (int b = 0; b < 6; b++)
        if (source_iteration(b, l, iteration) >= 0 && !checked[iteration][l][b])
          report_failure($sformatf("window %0d %s word %0d was not read in its slot for iteration %0d",
                                   window_of(l), kind_of(b), b, iteration));
    iterations_checked = iteration;
  endtask

  task automatic finish_frame();
    int iterations;
    if (!frame_active)
      return;
    frame_active = 1'b0;
    if (tau < 546 || (tau - 34) % 512 != 0)
      return;
    iterations = (tau - 34) / 512;
    for (int i = iterations_checked + 1; i <= iterations; i++)
      check_iteration(i);
    frames_checked++;
  endtask

  task automatic start_frame();
    finish_frame();
    frame_active = 1'b1;
    tau = -20;
    active_half = -1;
    iterations_checked = 1;
    for (int i = 0; i <= MAX_ITER; i++)
      for (int l = 0; l < 16; l++)
        for (int b = 0; b < 6; b++)
          checked[i][l][b] = 1'b0;
  endtask

  task automatic boundary_read(input int half, input int local_window, input int word);
    int base;
    int distance;
    int iteration;
    int offset;
    int source;
    base = 32 * (word < 3 ? local_window - 1 : local_window) + READ_STEP[word];
    distance = tau - base;
    iteration = (distance + 256 + 512 * 4) / 512 - 4 + 1;
    offset = distance - 512 * (iteration - 1);
    if (offset < -TOLERANCE || offset > TOLERANCE || iteration < 1 || iteration > MAX_ITER)
      return;
    if (offset < offset_low)
      offset_low = offset;
    if (offset > offset_high)
      offset_high = offset;
    checked[iteration][local_window][word] = 1'b1;
    source = source_iteration(word, local_window, iteration);
    if (source < 0)
      return;
    reads_checked++;
    if (write_count[half][local_window][word] != source)
      report_failure($sformatf("window %0d %s word %0d read for iteration %0d holds the value written in iteration %0d, expected the one of iteration %0d",
                               window_of(local_window), kind_of(word), word, iteration,
                               write_count[half][local_window][word], source));
  endtask

  initial begin
    frames_checked = 0;
    reads_checked = 0;
    offset_low = TOLERANCE + 1;
    offset_high = -TOLERANCE - 1;
    failed = 1'b0;
    frame_active = 1'b0;
    active_half = -1;
    tau = 0;
    data_pending = 1'b0;
    clear_half(0);
    clear_half(1);
  end

  always @(posedge clk) begin
    int half;
    int local_window;
    int word;

    // data of the read one clock earlier
    if (data_pending && rst_n === 1'b1 && mem_dout[63:48] !== data_expected)
      report_failure($sformatf("window %0d word %0d: spare bits read %04h, written %04h", data_window, data_word,
                               mem_dout[63:48], data_expected));
    data_pending = 1'b0;

    if (rst_n !== 1'b1) begin
      frame_active = 1'b0;
      active_half = -1;
      run_seen = 1'b0;
      clear_half(0);
      clear_half(1);
    end else if (bist_en === 1'b1) begin
      finish_frame();
      active_half = -1;
      clear_half(0);
      clear_half(1);
      run_seen = fc_run;
    end else begin
      // steps decided for the partition, counted as it registers them
      if (run_seen && fc_adv === 1'b1) begin
        if (fc_start === 1'b1)
          start_frame();
        else if (frame_active)
          tau++;
        // iteration i has begun once the frame passes step 512(i-1) + 34, and its reads are over a slot later
        if (frame_active && tau >= 512 * 2 + 35 && (tau - 35) % 512 == 0)
          check_iteration((tau - 35) / 512);
      end
      run_seen = (fc_run === 1'b1);

      half = mem_addr[7];
      local_window = mem_addr[6:3];
      word = mem_addr[2:0];
      if (mem_men === 1'b1 && mem_wen === 1'b1) begin
        if (mem_bm === SPARE_MASK) begin
          if (word > 5)
            report_failure($sformatf("boundary write to word %0d of window %0d", word, window_of(local_window)));
          else begin
            if (active_half >= 0 && half != active_half)
              report_failure($sformatf("boundary write of window %0d to half %0d while half %0d is decoded",
                                       window_of(local_window), half, active_half));
            write_count[half][local_window][word]++;
            written[half][local_window][word] = mem_din[63:48];
            written_valid[half][local_window][word] = 1'b1;
          end
        end else if (mem_bm === BEAT_MASK) begin
          if (active_half >= 0 && half == active_half)
            report_failure($sformatf("input write to half %0d while it is decoded", half));
        end else begin
          report_failure($sformatf("write with mask %016h", mem_bm));
        end
      end else if (mem_men === 1'b1 && mem_ren === 1'b1 && frame_active) begin
        if (active_half < 0) begin
          active_half = half;
          clear_half(half);
        end else if (half != active_half) begin
          report_failure($sformatf("decode read of half %0d while half %0d is decoded", half, active_half));
        end
        if (word <= 5) begin
          boundary_read(half, local_window, word);
          if (written_valid[half][local_window][word]) begin
            data_pending = 1'b1;
            data_expected = written[half][local_window][word];
            data_window = window_of(local_window);
            data_word = word;
          end
        end
      end
    end
  end

  final begin
    if (frame_active)
      finish_frame();
    if (!failed && frames_checked > 0 && reads_checked == 0)
      report_failure("frames were decoded, but no boundary read was checked");
    if (!failed)
      $display("BOUNDARY PASS partition %0d: %0d frames, %0d boundary reads checked, offsets %0d to %0d steps",
               part_id, frames_checked, reads_checked, offset_low, offset_high);
  end

endmodule
