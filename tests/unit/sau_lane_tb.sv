module sau_lane_tb;
  import birch_sau_pkg::*;

  localparam int LANE_LATENCY = LANE_STAGES - 2;
  localparam int PIXEL_LATENCY = LANE_LATENCY - 1;
  localparam int RANGE_LIMIT = 1 << 20;
  localparam int ROUNDS = 40;

  // coverage bins, each must be hit at least once
  typedef enum int {
    COVER_VALID,
    COVER_QUADRANT0,
    COVER_QUADRANT1,
    COVER_QUADRANT2,
    COVER_QUADRANT3,
    COVER_N_ZERO,
    COVER_N_254,
    COVER_N_255,
    COVER_F_ZERO,
    COVER_F_15,
    COVER_N_FIRST,
    COVER_BELOW_FIRST,
    COVER_N_LAST,
    COVER_AT_LAST,
    COVER_NEGATIVE_D,
    COVER_EMPTY,
    COVER_EDGE_INSIDE,
    COVER_EDGE_VALID,
    COVER_EDGE_OUTSIDE,
    COVER_FAR_OUTSIDE,
    COVER_ODD_N,
    COVER_RESULT_EXTREME,
    COVER_LOAD_BESIDE_READ,
    COVER_EARLIEST_RELOAD,
    COVER_COUNT
  } cover_t;

  logic        clk;
  logic        rst_n;
  logic [11:0] cfg_pitch;
  logic        op_valid;
  logic [9:0]  op_pixel;
  logic        op_window;
  logic        load_valid;
  logic        load_window;
  logic [1:0]  load_kind;
  logic [6:0]  load_word;
  logic [63:0] load_data;
  logic        res_valid;
  logic [9:0]  res_pixel;
  logic [16:0] res_i;
  logic [16:0] res_q;

  sau_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cfg_pitch(cfg_pitch),
    .op_valid(op_valid),
    .op_pixel(op_pixel),
    .op_window(op_window),
    .load_valid(load_valid),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_i(res_i),
    .res_q(res_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // window contents as the bench has loaded them
  typedef struct {
    longint bx;
    longint by;
    longint bz;
    longint r0;
    longint k;
    int     first;
    int     last;
    bit     empty;
  } window_t;

  window_t     windows [2];
  logic [31:0] samples [2][256];
  int          pitch;
  int          quarter_wave [64];
  int          coverage [COVER_COUNT];

  // one load beat or op, as the partition presents them
  typedef struct {
    bit          window;
    logic [1:0]  kind;
    logic [6:0]  word;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    bit          valid;
    logic [9:0]  pixel;
    logic [16:0] i;
    logic [16:0] q;
  } expect_t;

  beat_t   beats [$];
  int      pixels [$];
  int      upcoming [$];
  expect_t expected [$];
  int      errors;
  int      checked;
  int      valid_results;
  longint  edge_count;

  function automatic longint floor_sqrt(input longint value);
    longint root;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  function automatic longint distance(input int w, input int pixel, output bit in_range, output longint extreme);
    longint d [3];
    d[0] = windows[w].bx + longint'(pixel % 32) * pitch;
    d[1] = windows[w].by + longint'(pixel / 32) * pitch;
    d[2] = windows[w].bz;
    in_range = 1'b1;
    extreme = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint size;
      size = d[axis] < 0 ? -d[axis] : d[axis];
      in_range &= size < RANGE_LIMIT;
      extreme = size > extreme ? size : extreme;
    end
    return floor_sqrt(d[0] * d[0] + d[1] * d[1] + d[2] * d[2]);
  endfunction

  function automatic longint half(input logic [31:0] sample, input bit upper);
    return upper ? longint'($signed(sample[31:16])) : longint'($signed(sample[15:0]));
  endfunction

  // the nine steps of the lane arithmetic
  function automatic expect_t reference(input int w, input int pixel);
    expect_t result;
    bit      in_range;
    longint  big_r;
    longint  d;
    longint  n;
    longint  f;
    longint  phase;
    int      quadrant;
    int      index;
    longint  c;
    longint  s;
    longint  value [2];
    longint  sum_i;
    longint  sum_q;
    bit      valid;
    longint  extreme;

    big_r = distance(w, pixel, in_range, extreme);
    d = big_r - windows[w].r0;
    n = d >>> 4;
    f = d & 15;
    valid = in_range && d >= 0 && !windows[w].empty && windows[w].first <= n && n + 1 <= windows[w].last;

    result.valid = 1'b1;
    result.pixel = 10'(pixel);
    result.i = '0;
    result.q = '0;

    if (in_range && extreme == RANGE_LIMIT - 1) begin
      coverage[COVER_EDGE_INSIDE]++;
    end
    if (!in_range && extreme == RANGE_LIMIT) begin
      coverage[COVER_EDGE_OUTSIDE]++;
    end
    if (!in_range && extreme > RANGE_LIMIT) begin
      coverage[COVER_FAR_OUTSIDE]++;
    end
    if (in_range && d < 0) begin
      coverage[COVER_NEGATIVE_D]++;
    end
    if (in_range && d >= 0 && windows[w].empty) begin
      coverage[COVER_EMPTY]++;
    end
    if (in_range && d >= 0 && !windows[w].empty) begin
      if (n == windows[w].first - 1) begin
        coverage[COVER_BELOW_FIRST]++;
      end
      if (n == windows[w].last) begin
        coverage[COVER_AT_LAST]++;
      end
      if (n == 255) begin
        coverage[COVER_N_255]++;
      end
    end
    if (!valid) begin
      return result;
    end

    phase = (big_r * windows[w].k) & 16'hFFFF;
    quadrant = int'(phase >> 14);
    index = int'((phase >> 8) & 63);
    case (quadrant)
      0: begin
        c = quarter_wave[63 - index];
        s = quarter_wave[index];
      end
      1: begin
        c = -quarter_wave[index];
        s = quarter_wave[63 - index];
      end
      2: begin
        c = -quarter_wave[63 - index];
        s = -quarter_wave[index];
      end
      default: begin
        c = quarter_wave[index];
        s = -quarter_wave[63 - index];
      end
    endcase

    for (int part = 0; part < 2; part++) begin
      longint near;
      longint far;
      near = half(samples[w][n], part == 1);
      far = half(samples[w][n + 1], part == 1);
      value[part] = near + (((far - near) * f) >>> 4);
    end

    sum_i = value[0] * c - value[1] * s;
    sum_q = value[0] * s + value[1] * c;
    result.i = 17'(sum_i >>> 15);
    result.q = 17'(sum_q >>> 15);

    coverage[COVER_VALID]++;
    coverage[COVER_QUADRANT0 + quadrant]++;
    if (n == 0) begin
      coverage[COVER_N_ZERO]++;
    end
    if (n == 254) begin
      coverage[COVER_N_254]++;
    end
    if (f == 0) begin
      coverage[COVER_F_ZERO]++;
    end
    if (f == 15) begin
      coverage[COVER_F_15]++;
    end
    if (n == windows[w].first) begin
      coverage[COVER_N_FIRST]++;
    end
    if (n + 1 == windows[w].last) begin
      coverage[COVER_N_LAST]++;
    end
    if (n % 2 == 1) begin
      coverage[COVER_ODD_N]++;
    end
    if (extreme == RANGE_LIMIT - 1) begin
      coverage[COVER_EDGE_VALID]++;
    end
    if ((sum_i >>> 15) > 40000 || (sum_i >>> 15) < -40000 || (sum_q >>> 15) > 40000 || (sum_q >>> 15) < -40000) begin
      coverage[COVER_RESULT_EXTREME]++;
    end
    return result;
  endfunction

  // record beats in the order the top sends them
  task automatic queue_record(input bit w, input window_t geometry, input int first_word, input int words,
                              input bit odd_range);
    beat_t beat;
    int    first;
    int    last;
    bit    empty;

    beat.window = w;
    beat.word = '0;
    beat.kind = LOAD_GEOMETRY0;
    beat.data = {4'd0, geometry.k[15:0], geometry.by[21:0], geometry.bx[21:0]};
    beats.push_back(beat);
    beat.kind = LOAD_GEOMETRY1;
    beat.data = {18'd0, geometry.r0[23:0], geometry.bz[21:0]};
    beats.push_back(beat);

    beat.kind = LOAD_SAMPLES;
    for (int j = 0; j < words; j++) begin
      beat.word = 7'(first_word + j);
      beat.data = {$urandom, $urandom};
      if ($urandom_range(0, 7) == 0) begin
        beat.data = {{2{$urandom_range(0, 1) == 1 ? 16'h7FFF : 16'h8000}}, {2{$urandom_range(0, 1) == 1 ? 16'h7FFF : 16'h8000}}};
      end
      beats.push_back(beat);
    end

    empty = words == 0;
    first = 2 * first_word;
    last = (2 * (first_word + words) - 1) & 255;
    if (odd_range && words > 2) begin
      first = first + 1;
      last = last - 1;
    end
    beat.kind = LOAD_RANGE;
    beat.word = '0;
    beat.data = {47'd0, empty, 8'(last), 8'(first)};
    beats.push_back(beat);
  endtask

  // the bench view changes when a beat is presented
  function automatic void apply_beat(input beat_t beat);
    case (beat.kind)
      LOAD_GEOMETRY0: begin
        windows[beat.window].bx = longint'($signed(beat.data[21:0]));
        windows[beat.window].by = longint'($signed(beat.data[43:22]));
        windows[beat.window].k = longint'(beat.data[59:44]);
      end
      LOAD_GEOMETRY1: begin
        windows[beat.window].bz = longint'($signed(beat.data[21:0]));
        windows[beat.window].r0 = longint'(beat.data[45:22]);
      end
      LOAD_SAMPLES: begin
        samples[beat.window][2 * beat.word] = beat.data[31:0];
        samples[beat.window][2 * beat.word + 1] = beat.data[63:32];
      end
      default: begin
        windows[beat.window].first = int'(beat.data[7:0]);
        windows[beat.window].last = int'(beat.data[15:8]);
        windows[beat.window].empty = beat.data[16];
      end
    endcase
  endfunction

  function automatic longint coordinate();
    return longint'($urandom_range(0, 2 * RANGE_LIMIT - 2)) - (RANGE_LIMIT - 1);
  endfunction

  // window geometry and ops of one batch, by round kind
  task automatic plan_batch(input int kind, input bit w, input int counter);
    window_t geometry;
    int      first_word;
    int      words;
    bit      odd_range;
    int      target;
    longint  big_r;
    bit      in_range;
    longint  extreme;
    longint  aim;

    first_word = $urandom_range(0, 40);
    words = $urandom_range(60, 128 - first_word);
    odd_range = $urandom_range(0, 3) == 0;
    geometry.k = longint'($urandom_range(0, 65535));
    geometry.bx = coordinate() / 2;
    geometry.by = coordinate() / 2;
    geometry.bz = coordinate() / 2;
    upcoming.delete();

    case (kind)
      // range edges at |d| = 2^20 - 1 and 2^20, at both signs
      1: begin
        target = $urandom_range(1, 30);
        geometry.bx = ($urandom_range(0, 1) == 1) ? RANGE_LIMIT - 1 - target : -(RANGE_LIMIT - 1) - target;
        geometry.by = ($urandom_range(0, 1) == 1) ? RANGE_LIMIT - 1 - target : -(RANGE_LIMIT - 1) - target;
        case ($urandom_range(0, 2))
          0: geometry.bz = RANGE_LIMIT - 1;
          1: geometry.bz = -(RANGE_LIMIT - 1);
          default: geometry.bz = -RANGE_LIMIT;
        endcase
        for (int row = target - 1; row <= target + 1; row++) begin
          for (int column = target - 1; column <= target + 1; column++) begin
            upcoming.push_back(row * 32 + column);
          end
        end
      end
      // chosen n and f at one pixel
      2: begin
        first_word = 0;
        words = 128;
        odd_range = 1'b0;
      end
      // empty record, which still carries first = 0 and last = 255
      3: begin
        first_word = 0;
        words = 0;
      end
      default: begin
      end
    endcase

    // place r0 so that most of the tile lands inside the samples
    windows[w] = geometry;
    target = (kind == 1) ? upcoming[0] : $urandom_range(0, 1023);
    big_r = distance(w, target, in_range, extreme);
    if (kind == 2) begin
      case (counter % 6)
        0: aim = 0;
        1: aim = 15;
        2: aim = 254 * 16 + 15;
        3: aim = 255 * 16 + $urandom_range(0, 15);
        4: aim = 254 * 16;
        default: aim = -$urandom_range(1, 40);
      endcase
      upcoming.push_back(target);
    end else if (kind == 1) begin
      aim = $urandom_range(0, 3000);
    end else begin
      aim = 16 * $urandom_range(2 * first_word, 2 * (first_word + words)) + $urandom_range(0, 15);
      if ($urandom_range(0, 3) == 0) begin
        aim = 16 * (2 * first_word + $urandom_range(0, 1)) - $urandom_range(0, 20);
      end
      if ($urandom_range(0, 3) == 0) begin
        aim = 16 * (2 * (first_word + words) - $urandom_range(0, 2)) + $urandom_range(0, 15);
      end
    end
    geometry.r0 = big_r - aim;
    if (geometry.r0 < 0 || geometry.r0 >= (1 << 24)) begin
      geometry.r0 = longint'($urandom_range(0, 1 << 21));
    end

    queue_record(w, geometry, first_word, words, odd_range);

    repeat ($urandom_range(20, 120)) begin
      if (kind == 0 || kind == 3 || $urandom_range(0, 2) == 0) begin
        upcoming.push_back($urandom_range(0, 1023));
      end else begin
        upcoming.push_back(upcoming[$urandom_range(0, upcoming.size() - 1)]);
      end
    end
  endtask

  // one edge of stimulus: an op, a load beat, or neither
  bit     read_window;
  bit     read_open;
  longint load_start;
  longint last_op [2];

  task automatic drive_edge(input bit allow_ops);
    expect_t entry;
    beat_t   beat;
    bit      present_beat;

    // inputs change on the falling edge, clear of any race with the lane's registers
    @(negedge clk);
    edge_count++;

    present_beat = beats.size() > 0 && edge_count >= load_start && ($urandom_range(0, 4) != 0 || edge_count == load_start);
    if (present_beat) begin
      beat = beats.pop_front();
      apply_beat(beat);
      if (edge_count == last_op[beat.window] + LANE_SRAM_READ_STAGE) begin
        coverage[COVER_EARLIEST_RELOAD]++;
      end
      load_valid = 1'b1;
      load_window = beat.window;
      load_kind = beat.kind;
      load_word = beat.word;
      load_data = beat.data;
    end else begin
      load_valid = 1'b0;
      load_window = 1'($urandom);
      load_kind = 2'($urandom);
      load_word = 7'($urandom);
      load_data = {$urandom, $urandom};
    end

    entry.valid = 1'b0;
    entry.pixel = '0;
    entry.i = '0;
    entry.q = '0;
    if (allow_ops && read_open && pixels.size() > 0 && $urandom_range(0, 7) != 0) begin
      int pixel;
      pixel = pixels.pop_front();
      entry = reference(read_window, pixel);
      last_op[read_window] = edge_count;
      if (present_beat) begin
        coverage[COVER_LOAD_BESIDE_READ]++;
      end
      op_valid = 1'b1;
      op_pixel = 10'(pixel);
      op_window = read_window;
    end else begin
      op_valid = 1'b0;
      op_pixel = 10'($urandom);
      op_window = 1'($urandom);
    end
    expected.push_back(entry);
  endtask

  // results, one edge at a time
  expect_t contribution_due;

  always @(posedge clk) begin
    #1;
    if (rst_n && contribution_due.valid) begin
      if (res_i !== contribution_due.i || res_q !== contribution_due.q) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH at edge %0d: pixel %0d got i %0d q %0d, expected i %0d q %0d",
                   edge_count, contribution_due.pixel, $signed(res_i), $signed(res_q),
                   $signed(contribution_due.i), $signed(contribution_due.q));
        end
      end
      if (contribution_due.i != 0 || contribution_due.q != 0) begin
        valid_results++;
      end
    end

    // the valid and the pixel leave one edge ahead of the contribution
    contribution_due.valid = 1'b0;
    if (rst_n && expected.size() >= PIXEL_LATENCY) begin
      expect_t entry;
      entry = expected.pop_front();
      checked++;
      if (res_valid !== entry.valid || (entry.valid && res_pixel !== entry.pixel)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH at edge %0d: got valid %b pixel %0d, expected valid %b pixel %0d",
                   edge_count, res_valid, res_pixel, entry.valid, entry.pixel);
        end
      end
      contribution_due = entry;
    end
  end

  int seed;
  int kind;
  int batch;
  bit next_window;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int j = 0; j < 64; j++) begin
      quarter_wave[j] = int'($floor(32767.0 * $sin(3.14159265358979323846 * (2 * j + 1) / 256.0) + 0.5));
    end

    rst_n = 1'b0;
    cfg_pitch = 12'd16;
    pitch = 16;
    op_valid = 1'b0;
    op_pixel = '0;
    op_window = 1'b0;
    load_valid = 1'b0;
    load_window = 1'b0;
    load_kind = '0;
    load_word = '0;
    load_data = '0;
    edge_count = 0;
    errors = 0;
    checked = 0;
    valid_results = 0;
    contribution_due.valid = 1'b0;
    read_open = 1'b0;
    load_start = 0;
    last_op[0] = -100;
    last_op[1] = -100;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      kind = round % 4;

      // pitch changes only with the pipeline empty
      repeat (LANE_LATENCY + 2) begin
        drive_edge(1'b0);
      end
      case ($urandom_range(0, 5))
        0: pitch = 0;
        1: pitch = 4095;
        2: pitch = $urandom_range(1, 4095);
        3: pitch = $urandom_range(1, 64);
        default: pitch = 16;
      endcase
      if (kind == 1) begin
        pitch = 1;
      end
      cfg_pitch = 12'(pitch);

      // first window alone, then each batch reads one window while the other loads
      read_open = 1'b0;
      read_window = 1'($urandom);
      load_start = edge_count + 1;
      plan_batch(kind, read_window, 0);
      while (beats.size() > 0) begin
        drive_edge(1'b1);
      end
      for (batch = 1; batch <= 6; batch++) begin
        read_open = 1'b1;
        pixels = upcoming;
        next_window = ~read_window;
        load_start = last_op[next_window] + LANE_SRAM_READ_STAGE;
        if (load_start <= edge_count) begin
          load_start = edge_count + 1;
        end
        plan_batch(kind, next_window, batch);
        while (pixels.size() > 0 || beats.size() > 0) begin
          drive_edge(1'b1);
        end
        read_window = next_window;
      end
    end

    repeat (LANE_LATENCY + 4) begin
      drive_edge(1'b0);
    end

    for (cover_t bin = cover_t'(0); bin < COVER_COUNT; bin = cover_t'(bin + 1)) begin
      $display("%s %0d", bin.name(), coverage[bin]);
      if (coverage[bin] == 0) begin
        errors++;
        $display("NOT COVERED: %s", bin.name());
      end
    end
    $display("checked %0d edges, %0d nonzero contributions, %0d errors", checked, valid_results, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
