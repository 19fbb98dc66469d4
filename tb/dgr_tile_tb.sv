`timescale 1ns/1ps

module dgr_tile_tb;

  import dgr_pkg::LANES;

  localparam int ROW_CYCLES = 8 / LANES;
  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam longint SAT_HIGH = 64'sd8388607;
  localparam longint SAT_LOW = -64'sd8388608;

  // Vector records, one a line: marker 1 in [4443:4440], descriptor, rows 15..0, result in [63:0]
  localparam string VECTOR_FILE = "tests/cases/tile_vectors.hex";
  localparam int VECTOR_BITS = 4 + 280 + 16 * 256 + 64;
  localparam int VECTOR_DEPTH = 512;

  localparam int TIMING_FULL_RATE = 0;
  localparam int TIMING_GAPS = 1;
  localparam int TIMING_VARIED = 2;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         op_desc_valid;
  logic [279:0] op_desc_data;
  logic         op_row_valid;
  logic [255:0] op_row_data;
  logic         op_row_plane;
  logic [2:0]   op_row_index;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  dgr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_desc_valid (op_desc_valid),
    .op_desc_data  (op_desc_data),
    .op_row_valid  (op_row_valid),
    .op_row_data   (op_row_data),
    .op_row_plane  (op_row_plane),
    .op_row_index  (op_row_index),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VISIBILITY
  class Visibility;
    logic [279:0] desc;
    logic [255:0] rows [16];  // row 2i+plane is support row i of that plane

    function new();
      desc = '0;
      for (int k = 0; k < 16; k++)
        rows[k] = '0;
    endfunction
  endclass

  // REFERENCE ARITHMETIC
  class Reference;
    static int row_ties;
    static int row_high;
    static int row_low;
    static int plane_ties;
    static int plane_high;
    static int plane_low;
    static int result_ties;
    static int result_saturated;

    static function void clear_counts();
      row_ties = 0;
      row_high = 0;
      row_low = 0;
      plane_ties = 0;
      plane_high = 0;
      plane_low = 0;
      result_ties = 0;
      result_saturated = 0;
    endfunction

    static function longint round_even(input longint value, input int shift);
      longint quotient;
      longint remainder;
      longint half;
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    static function bit is_tie(input longint value, input int shift);
      longint mask;
      mask = (longint'(1) <<< shift) - 1;
      return (value & mask) == (longint'(1) <<< (shift - 1));
    endfunction

    static function longint saturate(input longint value);
      if (value > SAT_HIGH)
        return SAT_HIGH;
      if (value < SAT_LOW)
        return SAT_LOW;
      return value;
    endfunction

    static function longint sample(input logic [255:0] row, input int column, input int component);
      return longint'($signed(row[32 * column + 16 * component +: 16]));
    endfunction

    static function longint u_tap(input logic [279:0] desc, input int column);
      return longint'($signed(desc[16 * column +: 16]));
    endfunction

    static function longint v_tap(input logic [279:0] desc, input int row);
      return longint'($signed(desc[128 + 16 * row +: 16]));
    endfunction

    static function longint row_sum(input logic [279:0] desc, input logic [255:0] row, input int component);
      longint sum;
      longint rounded;
      sum = 0;
      for (int j = 0; j < 8; j++)
        sum += sample(row, j, component) * u_tap(desc, j);
      rounded = round_even(sum, 7);
      if (is_tie(sum, 7))
        row_ties++;
      if (rounded > SAT_HIGH)
        row_high++;
      if (rounded < SAT_LOW)
        row_low++;
      return saturate(rounded);
    endfunction

    static function longint plane_sum(input Visibility vis, input int plane, input int component);
      longint sum;
      longint rounded;
      sum = 0;
      for (int i = 0; i < 8; i++)
        sum += row_sum(vis.desc, vis.rows[2 * i + plane], component) * v_tap(vis.desc, i);
      rounded = round_even(sum, 15);
      if (is_tie(sum, 15))
        plane_ties++;
      if (rounded > SAT_HIGH)
        plane_high++;
      if (rounded < SAT_LOW)
        plane_low++;
      return saturate(rounded);
    endfunction

    static function longint interpolate(input longint near_sum, input longint far_sum, input longint fraction);
      longint sum;
      longint rounded;
      sum = near_sum * (256 - fraction) + far_sum * fraction;
      rounded = round_even(sum, 8);
      if (is_tie(sum, 8))
        result_ties++;
      if (rounded > SAT_HIGH || rounded < SAT_LOW)
        result_saturated++;
      return saturate(rounded);
    endfunction

    static function logic [63:0] result(input Visibility vis);
      longint fraction;
      longint value [2];
      logic [63:0] packed_result;
      fraction = longint'(vis.desc[263:256]);
      for (int component = 0; component < 2; component++)
        value[component] = interpolate(plane_sum(vis, 0, component), plane_sum(vis, 1, component), fraction);
      packed_result[23:0] = value[0][23:0];
      packed_result[47:24] = value[1][23:0];
      packed_result[63:48] = vis.desc[279:264];
      return packed_result;
    endfunction
  endclass

  // STIMULUS
  class Stimulus;
    static longint unsigned state;

    // Taps 0..6 at 32767 and tap 7 at 1 reach any row sum up to about 2^32.8 exactly
    static logic [127:0] solver_taps = {16'd1, {7{16'd32767}}};
    static logic [127:0] half_taps = {96'd0, 16'd16384, 16'd16384};

    static function void seed(input longint unsigned value);
      state = 64'h9e3779b97f4a7c15 ^ (value * 64'hbf58476d1ce4e5b9);
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    static function int range(input int low, input int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction

    static function logic [287:0] wide();
      logic [287:0] value;
      for (int k = 0; k < 9; k++)
        value[32 * k +: 32] = random32();
      return value;
    endfunction

    static function longint clamp(input longint value, input longint low, input longint high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    static function logic [15:0] extreme();
      case (range(0, 5))
        0:       return 16'sd32767;
        1:       return -16'sd32768;
        2:       return -16'sd32767;
        3:       return 16'sd0;
        4:       return 16'sd1;
        default: return -16'sd1;
      endcase
    endfunction

    static function logic [255:0] row();
      logic [255:0] value;
      int style;
      style = range(0, 9);
      value = '0;
      for (int j = 0; j < 16; j++) begin
        case (style)
          0:       value[16 * j +: 16] = '0;
          1:       value[16 * j +: 16] = 16'(range(-300, 300));
          2:       value[16 * j +: 16] = extreme();
          3:       value[16 * j +: 16] = chance(60) ? 16'h0000 : 16'(random32());
          default: value[16 * j +: 16] = 16'(random32());
        endcase
      end
      return value;
    endfunction

    // Eight taps scaled down to a sum of magnitudes of at most 32768
    static function logic [127:0] normalize(input longint raw [8]);
      longint total;
      logic [127:0] taps;
      total = 0;
      for (int j = 0; j < 8; j++)
        total += (raw[j] < 0) ? -raw[j] : raw[j];
      for (int j = 0; j < 8; j++) begin
        if (total > 32768)
          taps[16 * j +: 16] = 16'((raw[j] * 32768) / total);
        else
          taps[16 * j +: 16] = 16'(raw[j]);
      end
      return taps;
    endfunction

    static function logic [127:0] taps(input int overrange_percent);
      longint raw [8];
      logic [127:0] value;
      int center;
      if (chance(overrange_percent)) begin
        for (int j = 0; j < 8; j++)
          value[16 * j +: 16] = chance(50) ? extreme() : 16'(random32());
        return value;
      end
      case (range(0, 9))
        0, 1: begin
          center = range(2, 5);
          for (int j = 0; j < 8; j++)
            raw[j] = longint'(range(20000, 32767)) >>> (2 * ((j > center) ? j - center : center - j));
          if (chance(30))
            raw[range(0, 7)] = -longint'(range(0, 3000));
        end
        2: begin
          for (int j = 0; j < 8; j++)
            raw[j] = 0;
          raw[range(0, 7)] = chance(50) ? 32767 : -32768;
        end
        3: begin
          for (int j = 0; j < 8; j++)
            raw[j] = chance(70) ? 0 : longint'($signed(16'(random32())));
        end
        default: begin
          for (int j = 0; j < 8; j++)
            raw[j] = longint'($signed(16'(random32())));
        end
      endcase
      return normalize(raw);
    endfunction

    static function logic [7:0] fraction();
      case (range(0, 9))
        0:       return 8'd0;
        1:       return 8'd255;
        2:       return 8'd1;
        3:       return 8'd128;
        default: return 8'(random32());
      endcase
    endfunction

    static function logic [279:0] desc(input logic [127:0] u_taps, input logic [127:0] v_taps,
                                       input logic [7:0] fraction_value);
      return {16'(random32()), fraction_value, v_taps, u_taps};
    endfunction

    static function Visibility visibility(input int overrange_percent);
      Visibility vis;
      logic [7:0] fraction_value;
      bit far_zero;
      vis = new();
      fraction_value = fraction();
      vis.desc = desc(taps(overrange_percent), taps(overrange_percent), fraction_value);
      far_zero = (fraction_value == 0) && chance(50);
      for (int k = 0; k < 16; k++)
        vis.rows[k] = (far_zero && k[0]) ? 256'd0 : row();
      return vis;
    endfunction

    // DIRECTED SUMS
    // Nearest division, so the remainder stays within half a step
    static function longint divide_nearest(input longint value, input longint divisor);
      longint quotient;
      quotient = value / divisor;
      if (2 * (value - quotient * divisor) > divisor)
        quotient++;
      if (2 * (value - quotient * divisor) < -divisor)
        quotient--;
      return quotient;
    endfunction

    // Samples of one component whose row sum under solver_taps equals target
    static function logic [255:0] solve_row(input logic [255:0] value, input longint target, input int component);
      longint rest;
      longint sample;
      rest = target;
      for (int j = 0; j < 7; j++) begin
        sample = clamp(divide_nearest(rest, 32767), -32768, 32767);
        value[32 * j + 16 * component +: 16] = 16'(sample);
        rest -= sample * 32767;
      end
      value[32 * 7 + 16 * component +: 16] = 16'(clamp(rest, -32768, 32767));
      return value;
    endfunction

    // Row sums of one plane whose plane sum under solver_taps as v taps equals target
    static function void solve_plane(input Visibility vis, input int plane, input longint target,
                                     input int component);
      longint rest;
      longint row_value;
      rest = target;
      for (int i = 0; i < 8; i++) begin
        if (i < 7)
          row_value = clamp(divide_nearest(rest, 32767), SAT_LOW, SAT_HIGH);
        else
          row_value = clamp(rest, SAT_LOW, SAT_HIGH);
        vis.rows[2 * i + plane] = solve_row(vis.rows[2 * i + plane], 128 * row_value, component);
        rest -= row_value * 32767;
      end
    endfunction

    // Target near a rounding boundary: ties, either side of them, and both saturation limits
    static function longint boundary_target(input int shift);
      longint unit;
      longint base;
      longint half;
      unit = longint'(1) <<< shift;
      half = unit >>> 1;
      case (range(0, 7))
        0:       base = unit * SAT_HIGH;
        1:       base = unit * SAT_LOW;
        2:       base = unit * (SAT_HIGH + 1);
        3:       base = unit * (SAT_LOW - 1);
        4:       base = unit * longint'(range(-(1 << 26), (1 << 26)));
        default: base = unit * longint'(range(-(1 << 23), (1 << 23)));
      endcase
      case (range(0, 5))
        0, 1:    return base + half;
        2:       return base - half;
        3:       return base + half - 1;
        4:       return base + half + 1;
        default: return base + longint'(range(1 - int'(unit), int'(unit) - 1));
      endcase
    endfunction

    // Row step seen directly: rows 0 and 1 of each plane carry one row sum, weighted by half each
    static function Visibility row_step_case();
      Visibility vis;
      longint target;
      vis = new();
      vis.desc = desc(solver_taps, half_taps, fraction());
      for (int k = 0; k < 16; k++)
        vis.rows[k] = row();
      for (int plane = 0; plane < 2; plane++) begin
        for (int component = 0; component < 2; component++) begin
          target = boundary_target(7);
          vis.rows[plane] = solve_row(vis.rows[plane], target, component);
          vis.rows[2 + plane] = solve_row(vis.rows[2 + plane], target, component);
        end
      end
      return vis;
    endfunction

    static function Visibility plane_step_case();
      Visibility vis;
      vis = new();
      vis.desc = desc(solver_taps, solver_taps, fraction());
      for (int plane = 0; plane < 2; plane++)
        for (int component = 0; component < 2; component++)
          solve_plane(vis, plane, boundary_target(15), component);
      return vis;
    endfunction

    // Result step: exact plane sums, with ties placed by the trailing zeros of f
    static function Visibility result_step_case();
      Visibility vis;
      logic [7:0] fraction_value;
      longint near_sum;
      longint far_sum;
      longint step;
      int zeros;
      vis = new();
      fraction_value = chance(25) ? 8'd128 : 8'(range(1, 255));
      zeros = 0;
      while (!fraction_value[zeros])
        zeros++;
      vis.desc = desc(solver_taps, solver_taps, fraction_value);
      step = longint'(1) <<< (7 - zeros);
      for (int component = 0; component < 2; component++) begin
        case (range(0, 5))
          0:       near_sum = SAT_HIGH;
          1:       near_sum = SAT_LOW;
          default: near_sum = longint'(range(-(1 << 23), (1 << 23) - 1));
        endcase
        case (range(0, 4))
          0:       far_sum = SAT_HIGH;
          1:       far_sum = SAT_LOW;
          2:       far_sum = near_sum;
          default: far_sum = near_sum + step * (2 * longint'(range(-1000, 1000)) + 1);
        endcase
        far_sum = clamp(far_sum, SAT_LOW, SAT_HIGH);
        solve_plane(vis, 0, 32768 * near_sum, component);
        solve_plane(vis, 1, 32768 * far_sum, component);
      end
      return vis;
    endfunction

    // Over-range taps and full-scale samples, every product of a row of one sign
    static function Visibility full_scale_case();
      Visibility vis;
      logic [127:0] u_taps;
      logic [127:0] v_taps;
      bit positive;
      vis = new();
      for (int j = 0; j < 8; j++) begin
        u_taps[16 * j +: 16] = chance(50) ? 16'sd32767 : -16'sd32768;
        v_taps[16 * j +: 16] = chance(50) ? 16'sd32767 : -16'sd32768;
      end
      vis.desc = desc(u_taps, v_taps, fraction());
      for (int k = 0; k < 16; k++) begin
        positive = chance(50);
        for (int j = 0; j < 8; j++)
          for (int component = 0; component < 2; component++)
            vis.rows[k][32 * j + 16 * component +: 16] =
              ((u_taps[16 * j + 15] == positive) ^ (component == 1)) ? -16'sd32768 : 16'sd32767;
      end
      return vis;
    endfunction

    static function Visibility saturation_case();
      case (range(0, 3))
        0:       return row_step_case();
        1:       return plane_step_case();
        2:       return result_step_case();
        default: return full_scale_case();
      endcase
    endfunction

    static function int gap(input int timing);
      if (timing == TIMING_FULL_RATE)
        return 0;
      case (range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10: return 0;
        11, 12, 13, 14, 15:               return range(1, 3);
        16, 17, 18:                       return range(4, 12);
        default:                          return range(13, 40);
      endcase
    endfunction
  endclass

  // SCRIPT
  // A segment is played as one plan, then rst_n may fall in cycle reset_at of the plan, then idle cycles follow
  class Segment;
    Visibility vis[$];
    int desc_time[$];
    int row_time[$];
    int timing;
    int reset_at;
    int idle_after;
    bit drain_after;

    function new(input int timing_value);
      timing = timing_value;
      reset_at = -1;
      idle_after = 0;
      drain_after = 1'b0;
    endfunction
  endclass

  Segment script[$];

  // Cycles of rows and descriptors, counted from the plan's first cycle
  function automatic void build_plan(input Segment segment);
    int time_now;
    int low;
    int high;
    int pattern;
    segment.desc_time.delete();
    segment.row_time.delete();
    // The first row of a plan comes at least ROW_CYCLES cycles after the last row of the plan before
    time_now = (ROW_CYCLES - 1) + ((segment.timing == TIMING_FULL_RATE) ? 0 : Stimulus::range(0, 2));
    for (int v = 0; v < segment.vis.size(); v++) begin
      pattern = (segment.timing == TIMING_VARIED) ? Stimulus::range(0, 6) : -1;
      if (v > 0) begin
        case (pattern)
          0:       time_now += 0;
          1:       time_now += LATENCY_LIMIT + Stimulus::range(1, 10);
          2:       time_now += Stimulus::range(LATENCY_LIMIT - 6, LATENCY_LIMIT + 2);
          default: time_now += Stimulus::gap(segment.timing);
        endcase
      end
      for (int k = 0; k < 16; k++) begin
        segment.row_time.push_back(time_now);
        time_now += ROW_CYCLES;
        case (pattern)
          0:       time_now += 0;
          3:       time_now += (k == 7) ? Stimulus::range(10, 30) : 0;
          4:       time_now += (k == 14) ? Stimulus::range(1, 20) : 0;
          5:       time_now += Stimulus::range(0, 1);
          default: time_now += Stimulus::gap(segment.timing);
        endcase
      end
      low = (v == 0) ? 0 : segment.row_time[16 * (v - 1)];
      high = segment.row_time[16 * v] - 1;
      case (Stimulus::range(0, 2))
        0:       segment.desc_time.push_back(low);
        1:       segment.desc_time.push_back(high);
        default: segment.desc_time.push_back(Stimulus::range(low, high));
      endcase
    end
  endfunction

  function automatic Segment random_segment(input int count, input int timing, input int overrange_percent);
    Segment segment;
    segment = new(timing);
    repeat (count)
      segment.vis.push_back(Stimulus::visibility(overrange_percent));
    build_plan(segment);
    return segment;
  endfunction

  // CLOCK
  realtime period_ns;
  realtime skew_ns;
  longint cycle;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 5.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int error_count;
  string test_name;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR test %s cycle %0d: %s", test_name, cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    report_error("watchdog expired");
    finish_run();
  end

  // DRIVER
  // Inputs change a fifth of a period after the edge that starts their cycle, as from a register
  int sent_count;

  typedef struct packed {
    int          number;
    logic [63:0] result;
  } expected_t;

  expected_t expected_queue[$];

  task automatic next_cycle();
    logic [287:0] noise;
    logic [287:0] data;
    @(posedge clk);
    #(skew_ns);
    noise = Stimulus::wide();
    data = Stimulus::wide();
    op_desc_valid = 1'b0;
    op_desc_data = noise[279:0];
    op_row_valid = 1'b0;
    op_row_data = data[255:0];
    op_row_plane = noise[280];
    op_row_index = noise[283:281];
    scan_in = noise[285:284];
  endtask

  task automatic run_segment(input Segment segment);
    int time_now;
    int desc_next;
    int row_next;
    int vis_number;
    int row_number;
    int stop;
    expected_t entry;
    time_now = 0;
    desc_next = 0;
    row_next = 0;
    stop = (segment.reset_at >= 0) ? segment.reset_at : segment.row_time[segment.row_time.size() - 1];
    while (time_now <= stop) begin
      next_cycle();
      if (desc_next < segment.desc_time.size() && segment.desc_time[desc_next] == time_now) begin
        op_desc_valid = 1'b1;
        op_desc_data = segment.vis[desc_next].desc;
        desc_next++;
      end
      if (row_next < segment.row_time.size() && segment.row_time[row_next] == time_now) begin
        vis_number = row_next / 16;
        row_number = row_next % 16;
        op_row_valid = 1'b1;
        op_row_data = segment.vis[vis_number].rows[row_number];
        op_row_plane = row_number[0];
        op_row_index = 3'(row_number >> 1);
        if (row_number == 15) begin
          entry.number = sent_count;
          entry.result = Reference::result(segment.vis[vis_number]);
          expected_queue.push_back(entry);
          sent_count++;
        end
        row_next++;
      end
      if (time_now == segment.reset_at)
        rst_n = 1'b0;
      time_now++;
    end

    // Reset held RESET_CYCLES cycles in all; the first descriptor comes a cycle after it ends
    if (segment.reset_at >= 0) begin
      repeat (RESET_CYCLES - 1)
        next_cycle();
      next_cycle();
      rst_n = 1'b1;
    end

    repeat (segment.idle_after)
      next_cycle();

    if (segment.drain_after) begin
      repeat (LATENCY_LIMIT + 8)
        next_cycle();
      if (expected_queue.size() != 0)
        report_error($sformatf("%0d results still missing after the drain", expected_queue.size()));
    end
  endtask

  // MONITOR
  // Everything is sampled at the falling edge, with cycle counting rising edges
  longint last_row_queue[$];
  longint reset_start;
  bit in_reset;
  int latency;
  int result_count;
  logic [63:0] held_res_data;

  function automatic string result_text(input logic [63:0] value);
    return $sformatf("tag %04h I %0d Q %0d", value[63:48], $signed(value[23:0]), $signed(value[47:24]));
  endfunction

  always @(negedge clk) begin
    longint age;
    bit tolerant;
    expected_t entry;
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        reset_start = cycle;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end

    // A result due in the first two cycles of a reset may still leave, before the tile's reset stage acts
    tolerant = (cycle - reset_start) <= 1;

    if (op_row_valid === 1'b1 && op_row_plane === 1'b1 && op_row_index === 3'd7)
      last_row_queue.push_back(cycle);

    if (cycle == reset_start + 2) begin
      last_row_queue.delete();
      expected_queue.delete();
    end

    // res_data changes only together with a res_valid pulse; a result caught by the reset may still load it
    if (!in_reset && cycle >= 2 && res_valid !== 1'b1 && res_data !== held_res_data)
      report_error($sformatf("res_data changed without res_valid: was %s, now %s", result_text(held_res_data),
                             result_text(res_data)));
    held_res_data = res_data;

    if (cycle >= 2) begin
      if (last_row_queue.size() != expected_queue.size())
        report_error("bench lost track of the last rows");
      if (!tolerant && $isunknown(res_valid))
        report_error("res_valid unknown after reset");
      if (res_valid === 1'b1) begin
        if ($isunknown(res_data))
          report_error("res_data unknown with res_valid");
        if (expected_queue.size() == 0) begin
          report_error($sformatf("result without a visibility: %s", result_text(res_data)));
        end else begin
          entry = expected_queue.pop_front();
          age = cycle - last_row_queue.pop_front();
          if (latency < 0) begin
            latency = int'(age);
            $display("tile latency measured at %0d cycles", latency);
            if (latency > LATENCY_LIMIT || latency < 1)
              report_error($sformatf("latency %0d outside 1..%0d", latency, LATENCY_LIMIT));
          end else if (age != longint'(latency)) begin
            report_error($sformatf("visibility %0d latency %0d, expected %0d", entry.number, age, latency));
          end
          if (res_data !== entry.result)
            report_error($sformatf("visibility %0d expected %s got %s", entry.number, result_text(entry.result),
                                   result_text(res_data)));
          result_count++;
        end
      end else if (expected_queue.size() != 0) begin
        age = cycle - last_row_queue[0];
        if ((latency >= 0 && age >= longint'(latency)) || age > longint'(LATENCY_LIMIT)) begin
          entry = expected_queue.pop_front();
          void'(last_row_queue.pop_front());
          if (!tolerant)
            report_error($sformatf("visibility %0d result missing %0d cycles after its last row", entry.number,
                                   age));
        end
      end
    end
  end

  // TESTS
  function automatic void script_random();
    script.push_back(random_segment(300, TIMING_FULL_RATE, 5));
  endfunction

  function automatic void script_gaps();
    Segment segment;
    repeat (6) begin
      segment = random_segment(30, TIMING_GAPS, 5);
      segment.idle_after = Stimulus::range(0, 30);
      script.push_back(segment);
    end
  endfunction

  function automatic void script_latency();
    Segment segment;
    segment = random_segment(1, TIMING_GAPS, 0);
    segment.idle_after = 40;
    script.push_back(segment);
    repeat (8)
      script.push_back(random_segment(20, TIMING_VARIED, 0));
    repeat (4) begin
      segment = random_segment(3, TIMING_FULL_RATE, 0);
      segment.idle_after = Stimulus::range(0, 20);
      script.push_back(segment);
    end
  endfunction

  function automatic void script_saturation();
    Segment segment;
    repeat (4) begin
      segment = new(TIMING_GAPS);
      repeat (40)
        segment.vis.push_back(Stimulus::saturation_case());
      script.push_back(segment);
    end
  endfunction

  function automatic void script_fraction();
    logic [7:0] fractions [4];
    Segment segment;
    Visibility vis;
    fractions = '{8'd0, 8'd1, 8'd128, 8'd255};
    repeat (3) begin
      segment = new(TIMING_GAPS);
      for (int k = 0; k < 40; k++) begin
        vis = (k % 8 < 4) ? Stimulus::visibility(0) : Stimulus::result_step_case();
        vis.desc[263:256] = fractions[k % 4];
        segment.vis.push_back(vis);
      end
      script.push_back(segment);
    end
  endfunction

  // Rounds with rst_n falling in each cycle after a last row, then at random places in a plan
  function automatic void script_reset();
    Segment segment;
    Segment follow;
    int last_row;
    segment = random_segment(2, TIMING_GAPS, 0);
    segment.drain_after = 1'b1;
    script.push_back(segment);
    for (int round = 0; round < 48; round++) begin
      segment = random_segment(Stimulus::range(1, 4), TIMING_VARIED, 0);
      last_row = segment.row_time[segment.row_time.size() - 1];
      if (round < LATENCY_LIMIT + 2)
        segment.reset_at = last_row + round;
      else
        segment.reset_at = Stimulus::range(0, last_row + LATENCY_LIMIT + 2);
      segment.idle_after = Stimulus::chance(50) ? 0 : Stimulus::range(1, 3);
      script.push_back(segment);
      if (Stimulus::chance(50)) begin
        follow = random_segment(Stimulus::range(1, 2), TIMING_GAPS, 0);
        follow.drain_after = 1'b1;
        script.push_back(follow);
      end
    end
    script.push_back(random_segment(4, TIMING_GAPS, 0));
  endfunction

  logic [VECTOR_BITS-1:0] vectors [VECTOR_DEPTH];

  task automatic script_vectors();
    Segment segment;
    Visibility vis;
    logic [63:0] stated;
    int count;
    for (int k = 0; k < VECTOR_DEPTH; k++)
      vectors[k] = '0;
    $readmemh(VECTOR_FILE, vectors);
    segment = new(TIMING_GAPS);
    count = 0;
    for (int k = 0; k < VECTOR_DEPTH; k++) begin
      if (vectors[k][VECTOR_BITS-1 -: 4] != 4'h1)
        break;
      vis = new();
      vis.desc = vectors[k][VECTOR_BITS-5 -: 280];
      for (int row = 0; row < 16; row++)
        vis.rows[row] = vectors[k][64 + 256 * row +: 256];
      stated = vectors[k][63:0];
      if (Reference::result(vis) !== stated)
        report_error($sformatf("vector %0d: file states %s, bench reference gives %s", k, result_text(stated),
                               result_text(Reference::result(vis))));
      segment.vis.push_back(vis);
      count++;
    end
    $display("%0d vectors read from %s", count, VECTOR_FILE);
    if (count == 0)
      report_error($sformatf("no vectors read from %s", VECTOR_FILE));
    else
      script.push_back(segment);
  endtask

  // MAIN
  initial begin
    longint unsigned seed;
    error_count = 0;
    sent_count = 0;
    result_count = 0;
    reset_start = 0;
    in_reset = 1'b1;
    latency = -1;
    Reference::clear_counts();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    for (int k = 0; k < test_name.len(); k++)
      seed = seed * 131 + longint'(test_name[k]);
    Stimulus::seed(seed);

    scan_en = 1'b0;
    rst_n = 1'b0;
    op_desc_valid = 1'b0;
    op_desc_data = '0;
    op_row_valid = 1'b0;
    op_row_data = '0;
    op_row_plane = 1'b0;
    op_row_index = '0;
    scan_in = '0;
    repeat (RESET_CYCLES)
      next_cycle();
    next_cycle();
    rst_n = 1'b1;

    case (test_name)
      "random":     script_random();
      "gaps":       script_gaps();
      "latency":    script_latency();
      "saturation": script_saturation();
      "fraction":   script_fraction();
      "reset":      script_reset();
      "vectors":    script_vectors();
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase
    if (script.size() != 0)
      script[script.size() - 1].drain_after = 1'b1;
    foreach (script[k])
      if (script[k].row_time.size() == 0)
        build_plan(script[k]);

    foreach (script[k])
      run_segment(script[k]);

    $display("visibilities %0d results %0d cycles %0d", sent_count, result_count, cycle);
    $display("row sums: ties %0d saturated high %0d low %0d", Reference::row_ties, Reference::row_high,
             Reference::row_low);
    $display("plane sums: ties %0d saturated high %0d low %0d", Reference::plane_ties, Reference::plane_high,
             Reference::plane_low);
    $display("results: ties %0d saturated %0d", Reference::result_ties, Reference::result_saturated);
    if (test_name == "saturation") begin
      if (Reference::row_ties == 0 || Reference::plane_ties == 0 || Reference::result_ties == 0)
        report_error("saturation run missed a tie case");
      if (Reference::row_high == 0 || Reference::row_low == 0)
        report_error("saturation run missed row sum saturation");
      if (Reference::plane_high == 0 || Reference::plane_low == 0)
        report_error("saturation run missed plane sum saturation");
    end
    if (result_count == 0)
      report_error("no result checked");
    if (latency >= 0)
      $display("FIGURE tile_latency_cycles %0d", latency);
    finish_run();
  end

endmodule
