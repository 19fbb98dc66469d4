module dgr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = dgr_pkg::LANES;
  localparam int CREDITS = 4;
  localparam int RESET_MINIMUM = 8;
  localparam int RESET_TO_IDLE = 3;          // pin sample to idle outputs, in clock edges
  localparam int PROGRESS_LIMIT = 4000;
  localparam longint SUM_MAXIMUM = 8388607;
  localparam longint SUM_MINIMUM = -8388608;
  localparam longint INVERSE_MAXIMUM = 64'h0000_000f_ffff_ffff;
  localparam real GOAL_CYCLES_TIMES_LANES = 16.16;
  localparam real RATE_MARGIN = 1.01;
  localparam int HALF_SHARE_LENGTH = 1000;
  localparam int HALF_SHARE_MEASURED = 800;

  // model vector file
  localparam string VECTOR_FILE = "tests/cases/top_vectors.hex";
  localparam int RECORD_BITS = 272;
  localparam int RECORD_LIMIT = 4096;
  localparam int KIND_END = 0;
  localparam int KIND_PLANE_WRITE = 1;
  localparam int KIND_PACKET = 2;
  localparam int KIND_EXPECT = 3;
  localparam int KIND_DRAIN = 4;
  localparam int KIND_UNREAD = 15;

  // packet types
  localparam logic [3:0] TYPE_VISIBILITY = 4'd0;
  localparam logic [3:0] TYPE_U_TABLE = 4'd1;
  localparam logic [3:0] TYPE_V_TABLE = 4'd2;
  localparam logic [3:0] TYPE_POSITION = 4'd3;
  localparam logic [3:0] TYPE_ORIGIN = 4'd4;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vis_valid = 1'b0;
  logic         vis_ready;
  logic [95:0]  vis_data = '0;
  logic         load_valid = 1'b0;
  logic [9:0]   load_addr = '0;
  logic [255:0] load_data = '0;
  logic         load_credit;
  logic         load_ready;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  dgr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vis_valid   (vis_valid),
    .vis_ready   (vis_ready),
    .vis_data    (vis_data),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_credit (load_credit),
    .load_ready  (load_ready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real    period_ns = 0.909;
  longint period_ps = 909;
  longint high_ps = 455;
  longint low_ps = 454;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // TYPES
  typedef struct {
    logic [9:0]   address;
    logic [255:0] data;
    longint       not_before;
    longint       sampled;
  } load_item_t;

  typedef struct {
    logic [63:0] result;
    logic [95:0] packet;
    int          near;
    int          far;
    int          fraction;
    longint      order;
  } expect_t;

  // REFERENCE MODEL STATE
  logic [255:0] plane_model [0:1023];        // load_addr layout
  logic [127:0] table_model [0:1][0:255];    // 0 u, 1 v
  int           position_model [0:7];
  longint       inverse_model [0:7];
  int           origin_u_model = 0;
  int           origin_v_model = 0;
  bit           pending_valid = 1'b0;
  int           pending_table = 0;
  int           pending_index = 0;
  logic [63:0]  pending_data = '0;
  longint       table_sequence [0:1][0:255];
  longint       position_sequence [0:7];
  longint       origin_sequence = 0;
  longint       packet_sequence = 0;
  longint       confirmed_sequence = 0;

  // saturation counters of the model
  longint row_saturations_positive = 0;
  longint row_saturations_negative = 0;
  longint plane_saturations_positive = 0;
  longint plane_saturations_negative = 0;
  longint result_saturations = 0;

  // HOST STATE
  string      test_name = "workload";
  bit         failed = 1'b0;
  longint     cycle = 0;
  longint     cycle_limit = 200000;
  bit [7:0]   reset_history = 8'hff;
  bit         reset_seen = 1'b0;
  bit         reset_was_active = 1'b0;
  longint     reset_count = 0;
  longint     reset_window_start [$];
  longint     reset_window_length [$];
  longint     last_progress = 0;

  // visibility stream
  logic [95:0] vis_queue [$];
  bit          vis_offering = 1'b0;
  logic [95:0] vis_current = '0;
  expect_t     vis_current_expect;
  bit          vis_paused = 1'b0;
  int          vis_gap_percent = 0;
  longint      accepted_packets = 0;
  longint      accepted_visibilities = 0;
  longint      visibilities_since_reset = 0;
  bit          ready_after_reset_armed = 1'b0;
  longint      first_cycle_visibilities = 0;
  longint      discarded_results = 0;

  // result stream
  expect_t     expect_queue [$];
  logic [63:0] file_expect_queue [$];
  bit          check_file_expect = 1'b0;
  int          ready_percent = 100;
  bit          ready_low = 1'b0;
  bit          hold_check_valid = 1'b0;
  logic [63:0] hold_check_data = '0;
  longint      result_count = 0;
  longint      result_cycles [$];

  // load port
  load_item_t  load_queue [$];
  load_item_t  load_uncredited [$];
  load_item_t  load_current;
  int          load_credits = CREDITS;
  int          load_release_delay = 0;
  int          load_release_count = 0;
  int          load_gap_percent = 0;
  bit          load_paused = 1'b0;
  int          plane_pending [0:7];
  int          plane_use [0:7];
  longint      load_sent = 0;
  longint      load_credited = 0;
  longint      last_credit_latency = 0;
  bit          load_after_reset_armed = 1'b0;
  bit [1:0]    load_ready_history = 2'b00;
  longint      first_cycle_writes = 0;
  longint      writes_requeued = 0;

  // next port values
  logic         next_rst_n = 1'b0;
  logic         next_vis_valid = 1'b0;
  logic [95:0]  next_vis_data = '0;
  logic         next_load_valid = 1'b0;
  logic [9:0]   next_load_addr = '0;
  logic [255:0] next_load_data = '0;
  logic         next_res_ready = 1'b0;

  // program view of the configuration
  int          plan_position [0:7];
  longint      plan_inverse [0:7];
  int          plan_origin_u = 0;
  int          plan_origin_v = 0;
  logic [15:0] next_tag = 16'h0001;

  logic [RECORD_BITS-1:0] vector_records [0:RECORD_LIMIT-1];

  // HELPERS WITHOUT STATE
  // Static class methods are compiled once, where module functions are copied into every caller.
  class stimulus;

    static function string result_text(logic [63:0] value);
      return $sformatf("tag %04h I %0d Q %0d", value[63:48], $signed(value[23:0]), $signed(value[47:24]));
    endfunction

    static function int random_range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'({32'b0, $urandom}) % span);
    endfunction

    static function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    static function real random_unit();
      return (real'($urandom) + 1.0) / 4294967297.0;
    endfunction

    static function real gaussian();
      real first;
      real second;
      first = random_unit();
      second = random_unit();
      return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    endfunction

    static function longint round_shift(longint value, int shift);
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

    static function logic [95:0] table_packet(int table_select, int index, bit half, logic [63:0] data);
      logic [3:0] kind;
      kind = (table_select == 0) ? TYPE_U_TABLE : TYPE_V_TABLE;
      return {kind, 19'b0, half, index[7:0], data};
    endfunction

    static function logic [95:0] position_packet(int k, int w, longint inverse);
      logic [35:0] field;
      field = inverse[35:0];
      return {TYPE_POSITION, 29'b0, k[2:0], field, w[23:0]};
    endfunction

    static function logic [95:0] origin_packet(int origin_u, int origin_v);
      return {TYPE_ORIGIN, 60'b0, origin_v[15:0], origin_u[15:0]};
    endfunction

    static function logic [95:0] visibility_packet(int u, int v, int w, logic [15:0] tag);
      logic [3:0] ignored;
      ignored = 4'($urandom);
      return {TYPE_VISIBILITY, ignored, tag, w[23:0], v[23:0], u[23:0]};
    endfunction

    static function longint inverse_of(int spacing);
      longint inverse;
      if (spacing <= 0)
        return INVERSE_MAXIMUM;
      inverse = (longint'(1) <<< 36) / longint'(spacing);
      return (inverse > INVERSE_MAXIMUM) ? INVERSE_MAXIMUM : inverse;
    endfunction

    // The range is chosen before the calls, because in a class method Verilator 5.046 loses the first
    // of two calls that sit in both arms of an if.
    static function logic [31:0] random_sample(int amplitude);
      int low;
      int high;
      int sample_i;
      int sample_q;
      low = (amplitude >= 32768) ? -32768 : -amplitude;
      high = (amplitude >= 32768) ? 32767 : amplitude;
      sample_i = random_range(low, high);
      sample_q = random_range(low, high);
      return {sample_q[15:0], sample_i[15:0]};
    endfunction

    static function logic [255:0] random_word(int amplitude);
      logic [255:0] word;
      for (int k = 0; k < 8; k++)
        word[32 * k +: 32] = random_sample(amplitude);
      return word;
    endfunction

    static function logic [127:0] pack_taps(int taps [0:7]);
      logic [127:0] entry;
      for (int j = 0; j < 8; j++)
        entry[16 * j +: 16] = taps[j][15:0];
      return entry;
    endfunction

    static function logic [127:0] random_normalized_entry();
      int taps [0:7];
      longint total;
      longint target;
      total = 0;
      for (int j = 0; j < 8; j++) begin
        taps[j] = random_range(-32768, 32767);
        total += (taps[j] < 0) ? -taps[j] : taps[j];
      end
      target = random_range(8192, 32768);
      if (total == 0)
        total = 1;
      for (int j = 0; j < 8; j++)
        taps[j] = int'((longint'(taps[j]) * target) / total);
      return pack_taps(taps);
    endfunction

    static function logic [127:0] random_wide_entry();
      int taps [0:7];
      for (int j = 0; j < 8; j++)
        taps[j] = random_range(-32768, 32767);
      return pack_taps(taps);
    endfunction

    static function logic [127:0] gaussian_entry(int offset, real sigma);
      real weights [0:7];
      real total;
      real distance;
      int taps [0:7];
      total = 0.0;
      for (int j = 0; j < 8; j++) begin
        distance = real'(j - 3) - real'(offset) / 256.0;
        weights[j] = $exp(-(distance * distance) / (2.0 * sigma * sigma));
        total += weights[j];
      end
      for (int j = 0; j < 8; j++)
        taps[j] = int'($floor(weights[j] / total * 32767.0));
      return pack_taps(taps);
    endfunction

    static function void sort_values(int values [$], output int sorted [$]);
      int value;
      int slot;
      sorted = values;
      for (int n = 1; n < sorted.size(); n++) begin
        value = sorted[n];
        slot = n;
        while (slot > 0 && sorted[slot - 1] > value) begin
          sorted[slot] = sorted[slot - 1];
          slot--;
        end
        sorted[slot] = value;
      end
    endfunction

  endclass

  // REPORTING
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $finish;
    end
  endfunction

  function automatic string result_text(logic [63:0] value);
    return stimulus::result_text(value);
  endfunction

  // RANDOM HELPERS
  function automatic int random_range(int low, int high);
    return stimulus::random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

  function automatic real random_unit();
    return stimulus::random_unit();
  endfunction

  function automatic real gaussian();
    return stimulus::gaussian();
  endfunction

  // ARITHMETIC OF THE SPECIFICATION
  function automatic longint round_shift(longint value, int shift);
    return stimulus::round_shift(value, shift);
  endfunction

  function automatic longint saturate_row(longint value);
    if (value > SUM_MAXIMUM) begin
      row_saturations_positive++;
      return SUM_MAXIMUM;
    end
    if (value < SUM_MINIMUM) begin
      row_saturations_negative++;
      return SUM_MINIMUM;
    end
    return value;
  endfunction

  function automatic longint saturate_plane(longint value);
    if (value > SUM_MAXIMUM) begin
      plane_saturations_positive++;
      return SUM_MAXIMUM;
    end
    if (value < SUM_MINIMUM) begin
      plane_saturations_negative++;
      return SUM_MINIMUM;
    end
    return value;
  endfunction

  function automatic longint saturate_result(longint value);
    if (value > SUM_MAXIMUM) begin
      result_saturations++;
      return SUM_MAXIMUM;
    end
    if (value < SUM_MINIMUM) begin
      result_saturations++;
      return SUM_MINIMUM;
    end
    return value;
  endfunction

  function automatic longint tap_of(int table_select, int index, int tap);
    logic [127:0] entry;
    logic signed [15:0] value;
    entry = table_model[table_select][index];
    value = entry[16 * tap +: 16];
    return longint'(value);
  endfunction

  function automatic logic [31:0] sample_of(int plane, int row, int column);
    logic [9:0] address;
    logic [255:0] word;
    if (row < 0 || row > 31 || column < 0 || column > 31)
      return 32'b0;
    address = {plane[2:0], row[4:0], column[4:3]};
    word = plane_model[address];
    return word[32 * (column % 8) +: 32];
  endfunction

  function automatic void plane_pair(input int w, output int near, output int far, output int fraction);
    int k;
    longint product;
    if (w < position_model[0]) begin
      near = 0;
      far = 1;
      fraction = 0;
    end else if (w >= position_model[7]) begin
      near = 7;
      far = 6;
      fraction = 0;
    end else begin
      k = 0;
      for (int index = 0; index < 7; index++)
        if (position_model[index] <= w)
          k = index;
      near = k;
      far = k + 1;
      product = (longint'(w) - longint'(position_model[k])) * inverse_model[k];
      product = product >>> 28;
      fraction = (product > 255) ? 255 : int'(product);
    end
  endfunction

  function automatic expect_t expected_result(logic [95:0] packet);
    expect_t entry;
    int u;
    int v;
    int w;
    int sub_u;
    int sub_v;
    int column_start;
    int row_start;
    int planes [0:1];
    longint row_sum [0:1];
    longint plane_sum [0:1][0:1];     // side, component
    longint total;
    longint mixed;
    logic [31:0] sample;
    logic signed [15:0] part;
    u = $signed(packet[23:0]);
    v = $signed(packet[47:24]);
    w = $signed(packet[71:48]);
    sub_u = u & 255;
    sub_v = v & 255;
    column_start = (u >>> 8) - origin_u_model - 3;
    row_start = (v >>> 8) - origin_v_model - 3;
    plane_pair(w, entry.near, entry.far, entry.fraction);
    planes[0] = entry.near;
    planes[1] = entry.far;
    for (int side = 0; side < 2; side++) begin
      for (int component = 0; component < 2; component++) begin
        total = 0;
        for (int i = 0; i < 8; i++) begin
          row_sum[0] = 0;
          for (int j = 0; j < 8; j++) begin
            sample = sample_of(planes[side], row_start + i, column_start + j);
            part = sample[16 * component +: 16];
            row_sum[0] = row_sum[0] + longint'(part) * tap_of(0, sub_u, j);
          end
          row_sum[1] = saturate_row(round_shift(row_sum[0], 7));
          total = total + row_sum[1] * tap_of(1, sub_v, i);
        end
        plane_sum[side][component] = saturate_plane(round_shift(total, 15));
      end
    end
    entry.result[63:48] = packet[87:72];
    for (int component = 0; component < 2; component++) begin
      mixed = plane_sum[0][component] * longint'(256 - entry.fraction) + plane_sum[1][component] * longint'(entry.fraction);
      mixed = saturate_result(round_shift(mixed, 8));
      entry.result[24 * component +: 24] = mixed[23:0];
    end
    entry.packet = packet;
    entry.order = 0;
    return entry;
  endfunction

  // CONFIGURATION PACKETS IN THE MODEL
  function automatic void apply_config(logic [95:0] packet);
    int table_select;
    int index;
    int k;
    case (packet[95:92])
      TYPE_U_TABLE, TYPE_V_TABLE: begin
        table_select = (packet[95:92] == TYPE_U_TABLE) ? 0 : 1;
        index = packet[71:64];
        if (!packet[72]) begin
          pending_valid = 1'b1;
          pending_table = table_select;
          pending_index = index;
          pending_data = packet[63:0];
        end else begin
          if (pending_valid && pending_table == table_select && pending_index == index) begin
            table_model[table_select][index] = {packet[63:0], pending_data};
            table_sequence[table_select][index] = packet_sequence;
          end
          pending_valid = 1'b0;
        end
      end
      TYPE_POSITION: begin
        k = packet[62:60];
        position_model[k] = $signed(packet[23:0]);
        inverse_model[k] = longint'(packet[59:24]);
        position_sequence[k] = packet_sequence;
      end
      TYPE_ORIGIN: begin
        origin_u_model = $signed(packet[15:0]);
        origin_v_model = $signed(packet[31:16]);
        origin_sequence = packet_sequence;
      end
      default: begin
      end
    endcase
  endfunction

  // PACKET BUILDERS
  function automatic logic [95:0] table_packet(int table_select, int index, bit half, logic [63:0] data);
    return stimulus::table_packet(table_select, index, half, data);
  endfunction

  function automatic logic [95:0] position_packet(int k, int w, longint inverse);
    return stimulus::position_packet(k, w, inverse);
  endfunction

  function automatic logic [95:0] origin_packet(int origin_u, int origin_v);
    return stimulus::origin_packet(origin_u, origin_v);
  endfunction

  function automatic logic [95:0] visibility_packet(int u, int v, int w, logic [15:0] tag);
    return stimulus::visibility_packet(u, v, w, tag);
  endfunction

  // RESET OF THE SCOREBOARD
  // A configuration packet that no returned result has passed yet may have been lost, so it is sent again.
  function automatic void build_resend(output int count);
    logic [95:0] resend [$];
    logic [127:0] entry;
    for (int table_select = 0; table_select < 2; table_select++)
      for (int index = 0; index < 256; index++)
        if (table_sequence[table_select][index] > confirmed_sequence) begin
          entry = table_model[table_select][index];
          resend.push_back(table_packet(table_select, index, 1'b0, entry[63:0]));
          resend.push_back(table_packet(table_select, index, 1'b1, entry[127:64]));
        end
    for (int k = 0; k < 8; k++)
      if (position_sequence[k] > confirmed_sequence)
        resend.push_back(position_packet(k, position_model[k], inverse_model[k]));
    if (origin_sequence > confirmed_sequence)
      resend.push_back(origin_packet(origin_u_model, origin_v_model));
    count = resend.size();
    for (int n = resend.size() - 1; n >= 0; n--)
      vis_queue.push_front(resend[n]);
  endfunction

  function automatic void reset_scoreboard(bit first_edge);
    int count;
    discarded_results += expect_queue.size();
    expect_queue.delete();
    file_expect_queue.delete();
    for (int plane = 0; plane < 8; plane++)
      plane_use[plane] = 0;
    pending_valid = 1'b0;
    visibilities_since_reset = 0;
    hold_check_valid = 1'b0;
    if (vis_offering && vis_current[95:92] == TYPE_VISIBILITY) begin
      plane_use[vis_current_expect.near]++;
      plane_use[vis_current_expect.far]++;
    end
    if (first_edge) begin
      reset_count++;
      if (vis_offering) begin
        vis_queue.push_front(vis_current);
        if (vis_current[95:92] == TYPE_VISIBILITY) begin
          plane_use[vis_current_expect.near]--;
          plane_use[vis_current_expect.far]--;
        end
        vis_offering = 1'b0;
      end
      build_resend(count);
      if (count > 0)
        $display("INFO reset %0d at cycle %0d: %0d configuration packets resent", reset_count, cycle, count);
      ready_after_reset_armed = 1'b1;
    end
  endfunction

  // PORT MONITORS
  function automatic void check_ports(bit outputs_idle);
    if ($isunknown({vis_ready, load_ready, load_credit, res_valid}))
      fail($sformatf("control output unknown: vis_ready %b load_ready %b load_credit %b res_valid %b",
                     vis_ready, load_ready, load_credit, res_valid));
    if (res_valid && $isunknown(res_data))
      fail("res_data unknown while res_valid");
    if (outputs_idle && (vis_ready || load_ready || load_credit || res_valid))
      fail($sformatf("port active in reset: vis_ready %b load_ready %b load_credit %b res_valid %b",
                     vis_ready, load_ready, load_credit, res_valid));
    if (hold_check_valid && (!res_valid || res_data !== hold_check_data))
      fail($sformatf("result withdrawn or changed while res_ready was low: held %s, now valid %b %s",
                     result_text(hold_check_data), res_valid, result_text(res_data)));
  endfunction

  function automatic void check_result();
    expect_t entry;
    logic [63:0] file_value;
    if (expect_queue.size() == 0)
      fail($sformatf("result without a matching visibility: %s", result_text(res_data)));
    else begin
      entry = expect_queue.pop_front();
      if (res_data !== entry.result)
        fail($sformatf("result %0d mismatch: expected %s, got %s (u %06h v %06h w %06h, planes %0d/%0d, fraction %0d)",
                       result_count, result_text(entry.result), result_text(res_data),
                       entry.packet[23:0], entry.packet[47:24], entry.packet[71:48],
                       entry.near, entry.far, entry.fraction));
      if (check_file_expect) begin
        if (file_expect_queue.size() == 0)
          fail("result beyond the model vectors");
        else begin
          file_value = file_expect_queue.pop_front();
          if (res_data !== file_value)
            fail($sformatf("model vector %0d mismatch: expected %s, got %s", result_count,
                           result_text(file_value), result_text(res_data)));
          if (entry.result !== file_value)
            fail($sformatf("bench reference differs from model vector %0d: vector %s, bench %s", result_count,
                           result_text(file_value), result_text(entry.result)));
        end
      end
      plane_use[entry.near]--;
      plane_use[entry.far]--;
      confirmed_sequence = entry.order;
      result_count++;
      result_cycles.push_back(cycle);
    end
  endfunction

  function automatic void accept_packet(logic [95:0] packet);
    expect_t entry;
    packet_sequence++;
    accepted_packets++;
    if (packet[95:92] == TYPE_VISIBILITY) begin
      entry = vis_current_expect;
      entry.order = packet_sequence;
      expect_queue.push_back(entry);
      accepted_visibilities++;
      visibilities_since_reset++;
    end else
      apply_config(packet);
  endfunction

  function automatic void load_port_edge();
    load_item_t item;
    if (!load_ready) begin
      if (load_valid)
        load_uncredited.push_back(load_current);
      writes_requeued += load_uncredited.size();
      while (load_uncredited.size() > 0)
        load_queue.push_front(load_uncredited.pop_back());
      load_credits = CREDITS;
      load_release_count = load_release_delay;
      load_after_reset_armed = 1'b1;
    end else begin
      if (load_credit) begin
        if (load_uncredited.size() == 0)
          fail("load_credit with no write outstanding");
        else begin
          item = load_uncredited.pop_front();
          plane_pending[item.address[9:7]]--;
          load_credits++;
          load_credited++;
          last_credit_latency = cycle - item.sampled;
          last_progress = cycle;
        end
      end
      if (load_valid) begin
        load_current.sampled = cycle;
        load_uncredited.push_back(load_current);
        load_sent++;
        last_progress = cycle;
      end
    end
  endfunction

  // PORT DRIVERS
  function automatic void drive_reset();
    next_rst_n = 1'b1;
    for (int n = 0; n < reset_window_start.size(); n++)
      if (cycle >= reset_window_start[n] && cycle < reset_window_start[n] + reset_window_length[n])
        next_rst_n = 1'b0;
    while (reset_window_start.size() > 0 && cycle >= reset_window_start[0] + reset_window_length[0]) begin
      void'(reset_window_start.pop_front());
      void'(reset_window_length.pop_front());
    end
  endfunction

  // A visibility is offered only once every write to its planes has its credit back, and a write
  // is sent only while no visibility in flight reads its plane.
  function automatic void drive_visibility();
    logic [95:0] packet;
    expect_t entry;
    if (!vis_offering && reset_seen && !vis_paused && vis_queue.size() > 0 && !chance(vis_gap_percent)) begin
      packet = vis_queue[0];
      if (packet[95:92] == TYPE_VISIBILITY) begin
        entry = expected_result(packet);
        if (plane_pending[entry.near] == 0 && plane_pending[entry.far] == 0) begin
          plane_use[entry.near]++;
          plane_use[entry.far]++;
          vis_current_expect = entry;
          vis_current = vis_queue.pop_front();
          vis_offering = 1'b1;
        end
      end else begin
        vis_current = vis_queue.pop_front();
        vis_offering = 1'b1;
      end
    end
    next_vis_valid = vis_offering;
    next_vis_data = vis_offering ? vis_current : '0;
  endfunction

  function automatic void drive_load();
    load_item_t item;
    next_load_valid = 1'b0;
    if (!reset_seen || !load_ready)
      return;
    if (load_release_count > 0) begin
      load_release_count--;
      return;
    end
    if (load_paused || load_credits == 0 || load_queue.size() == 0)
      return;
    item = load_queue[0];
    if (cycle < item.not_before || plane_use[item.address[9:7]] != 0 || chance(load_gap_percent))
      return;
    load_current = load_queue.pop_front();
    load_credits--;
    next_load_valid = 1'b1;
    next_load_addr = load_current.address;
    next_load_data = load_current.data;
    if (load_after_reset_armed) begin
      if (load_ready_history == 2'b01)
        first_cycle_writes++;
    end
    load_after_reset_armed = 1'b0;
  endfunction

  function automatic void drive_results();
    if (!reset_seen)
      next_res_ready = 1'b0;
    else if (ready_low)
      next_res_ready = 1'b0;
    else
      next_res_ready = chance(ready_percent);
  endfunction

  function automatic bit work_outstanding();
    return vis_queue.size() > 0 || vis_offering || expect_queue.size() > 0 ||
           load_queue.size() > 0 || load_uncredited.size() > 0;
  endfunction

  // HOST
  function automatic void host_edge();
    bit in_reset;
    bit outputs_idle;
    cycle++;
    reset_history = {reset_history[6:0], rst_n};
    in_reset = !reset_history[RESET_TO_IDLE - 1];
    outputs_idle = !reset_history[RESET_TO_IDLE];
    if (outputs_idle)
      reset_seen = 1'b1;
    if (reset_seen) begin
      check_ports(outputs_idle);
      load_ready_history = {load_ready_history[0], load_ready};

      // results
      if (res_valid && res_ready) begin
        check_result();
        last_progress = cycle;
      end
      hold_check_valid = res_valid && !res_ready && !in_reset;
      hold_check_data = res_data;

      // visibility stream
      if (vis_valid && vis_ready) begin
        if (!vis_offering)
          fail("bench drove vis_valid without a packet");
        if (ready_after_reset_armed && vis_current[95:92] == TYPE_VISIBILITY)
          first_cycle_visibilities++;
        ready_after_reset_armed = 1'b0;
        accept_packet(vis_current);
        vis_offering = 1'b0;
        last_progress = cycle;
      end else if (vis_ready)
        ready_after_reset_armed = 1'b0;

      // load port
      load_port_edge();

      if (in_reset) begin
        reset_scoreboard(!reset_was_active);
        last_progress = cycle;
      end
      reset_was_active = in_reset;
    end

    drive_reset();
    drive_visibility();
    drive_load();
    drive_results();

    // watchdog
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    if (!work_outstanding() || reset_window_start.size() > 0)
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (results outstanding %0d, packets queued %0d, writes queued %0d, writes uncredited %0d, vis_ready %b, load_ready %b)",
                     PROGRESS_LIMIT, expect_queue.size(), vis_queue.size() + int'(vis_offering), load_queue.size(),
                     load_uncredited.size(), vis_ready, load_ready));
  endfunction

  always @(posedge clk) begin
    if (!failed) begin
      host_edge();
      rst_n <= next_rst_n;
      vis_valid <= next_vis_valid;
      vis_data <= next_vis_data;
      load_valid <= next_load_valid;
      load_addr <= next_load_addr;
      load_data <= next_load_data;
      res_ready <= next_res_ready;
    end
  end

  // PROGRAM HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit reset_busy();
    return reset_window_start.size() > 0 || reset_history != 8'hff;
  endfunction

  task automatic wait_idle();
    @(posedge clk);
    while (work_outstanding() || reset_busy())
      @(posedge clk);
  endtask

  task automatic wait_accepted();
    @(posedge clk);
    while (vis_queue.size() > 0 || vis_offering || reset_busy())
      @(posedge clk);
  endtask

  function automatic void schedule_reset(longint start, int length);
    reset_window_start.push_back(start);
    reset_window_length.push_back(length);
  endfunction

  task automatic pulse_reset(int delay, int length);
    schedule_reset(cycle + 2 + delay, length);
    @(posedge clk);
    while (reset_busy())
      @(posedge clk);
  endtask

  function automatic void send_packet(logic [95:0] packet);
    vis_queue.push_back(packet);
  endfunction

  function automatic void send_table_entry(int table_select, int index, logic [127:0] entry);
    send_packet(table_packet(table_select, index, 1'b0, entry[63:0]));
    send_packet(table_packet(table_select, index, 1'b1, entry[127:64]));
  endfunction

  function automatic void send_position(int k, int w, longint inverse);
    plan_position[k] = w;
    plan_inverse[k] = inverse;
    send_packet(position_packet(k, w, inverse));
  endfunction

  function automatic longint inverse_of(int spacing);
    return stimulus::inverse_of(spacing);
  endfunction

  function automatic void send_positions(int positions [0:7]);
    for (int k = 0; k < 8; k++)
      send_position(k, positions[k], (k < 7) ? inverse_of(positions[k + 1] - positions[k]) : longint'({$urandom, $urandom}) & INVERSE_MAXIMUM);
  endfunction

  function automatic void send_spaced_positions(int first_cells, int spacing_cells);
    int positions [0:7];
    for (int k = 0; k < 8; k++)
      positions[k] = (first_cells + k * spacing_cells) * 256;
    send_positions(positions);
  endfunction

  function automatic void send_origin(int origin_u, int origin_v);
    plan_origin_u = origin_u;
    plan_origin_v = origin_v;
    send_packet(origin_packet(origin_u, origin_v));
  endfunction

  function automatic void send_write(logic [9:0] address, logic [255:0] data, longint not_before);
    load_item_t item;
    item.address = address;
    item.data = data;
    item.not_before = not_before;
    item.sampled = 0;
    plane_model[address] = data;
    plane_pending[address[9:7]]++;
    load_queue.push_back(item);
  endfunction

  function automatic logic [15:0] take_tag();
    logic [15:0] tag;
    tag = next_tag;
    next_tag = next_tag + 16'd1;
    return tag;
  endfunction

  // visibility with its support at a given corner of the patch
  function automatic logic [95:0] visibility_at(int column_start, int sub_u, int row_start, int sub_v, int w);
    int u;
    int v;
    u = (column_start + plan_origin_u + 3) * 256 + sub_u;
    v = (row_start + plan_origin_v + 3) * 256 + sub_v;
    return visibility_packet(u, v, w, take_tag());
  endfunction

  function automatic int w_in_interval(int k, int fraction);
    longint spacing;
    spacing = longint'(plan_position[k + 1]) - longint'(plan_position[k]);
    return plan_position[k] + int'((spacing * fraction) / 256);
  endfunction

  // DATA GENERATORS
  function automatic logic [31:0] random_sample(int amplitude);
    return stimulus::random_sample(amplitude);
  endfunction

  function automatic logic [255:0] random_word(int amplitude);
    return stimulus::random_word(amplitude);
  endfunction

  function automatic void load_plane(int plane, int amplitude);
    for (int index = 0; index < 128; index++)
      send_write({plane[2:0], index[6:0]}, random_word(amplitude), 0);
  endfunction

  function automatic void load_all_planes(int amplitude);
    for (int plane = 0; plane < 8; plane++)
      load_plane(plane, amplitude);
  endfunction

  function automatic logic [127:0] pack_taps(int taps [0:7]);
    return stimulus::pack_taps(taps);
  endfunction

  function automatic logic [127:0] random_normalized_entry();
    return stimulus::random_normalized_entry();
  endfunction

  function automatic logic [127:0] random_wide_entry();
    return stimulus::random_wide_entry();
  endfunction

  function automatic logic [127:0] gaussian_entry(int offset, real sigma);
    return stimulus::gaussian_entry(offset, sigma);
  endfunction

  function automatic void send_random_tables();
    for (int index = 0; index < 256; index++) begin
      send_table_entry(0, index, random_normalized_entry());
      send_table_entry(1, index, random_normalized_entry());
    end
  endfunction

  function automatic void send_gaussian_tables();
    for (int index = 0; index < 256; index++) begin
      send_table_entry(0, index, gaussian_entry(index, 1.0));
      send_table_entry(1, index, gaussian_entry(index, 0.85));
    end
  endfunction

  // random visibility over the planes in use, mostly inside the patch
  function automatic logic [95:0] random_visibility(int straddle_percent, int first_interval, int last_interval);
    int column_start;
    int row_start;
    int k;
    int w;
    if (chance(straddle_percent)) begin
      column_start = random_range(-9, 33);
      row_start = random_range(-9, 33);
    end else begin
      column_start = random_range(0, 24);
      row_start = random_range(0, 24);
    end
    k = random_range(first_interval, last_interval);
    w = w_in_interval(k, random_range(0, 255));
    return visibility_at(column_start, random_range(0, 255), row_start, random_range(0, 255), w);
  endfunction

  // COVERAGE OF EVERY PLANE WORD
  // Taps are multiples of 512 of at least 2048, so with fraction 0 an error of one LSB in any sample
  // changes the result. A second pass reads the pairs (0,1), (2,3), (4,5), (6,7) with both planes weighted.
  task automatic check_every_word();
    int taps_u [0:7];
    int taps_v [0:7];
    for (int j = 0; j < 8; j++) begin
      taps_u[j] = (j % 2 == 0) ? 2048 + 512 * j : -(2048 + 512 * j);
      taps_v[j] = (j % 3 == 0) ? -(5632 - 512 * j) : 5632 - 512 * j;
    end
    send_table_entry(0, 0, pack_taps(taps_u));
    send_table_entry(1, 0, pack_taps(taps_v));
    send_spaced_positions(-1000, 300);
    for (int block_row = 0; block_row < 4; block_row++)
      for (int block_column = 0; block_column < 4; block_column++)
        for (int plane = 0; plane < 8; plane++)
          send_packet(visibility_at(8 * block_column, 0, 8 * block_row, 0, plan_position[plane]));
    for (int pair = 0; pair < 4; pair++)
      for (int block_row = 0; block_row < 4; block_row++)
        for (int block_column = 0; block_column < 4; block_column++)
          send_packet(visibility_at(8 * block_column, 0, 8 * block_row, 0, w_in_interval(2 * pair, 77)));
    wait_idle();
  endtask

  // STANDARD SET-UP
  task automatic setup_block(bit gaussian_tables, int amplitude, int origin_u, int origin_v);
    send_origin(origin_u, origin_v);
    if (gaussian_tables)
      send_gaussian_tables();
    else
      send_random_tables();
    send_spaced_positions(-2000, 500);
    load_all_planes(amplitude);
    wait_idle();

    // results behind the set-up confirm it
    for (int n = 0; n < 8; n++)
      send_packet(random_visibility(0, n % 7, n % 7));
    wait_idle();
  endtask

  // THROUGHPUT
  function automatic real middle_rate(int first_result);
    int count;
    int low;
    int high;
    count = result_cycles.size() - first_result;
    if (count < 8) begin
      fail($sformatf("throughput batch returned only %0d results", count));
      return 0.0;
    end
    low = first_result + count / 4;
    high = first_result + (3 * count) / 4;
    return real'(result_cycles[high] - result_cycles[low]) / real'(high - low);
  endfunction

  task automatic run_batch(logic [95:0] packets [$], output real rate);
    int first;
    wait_idle();
    first = result_cycles.size();
    foreach (packets[n])
      send_packet(packets[n]);
    wait_idle();
    rate = middle_rate(first);
  endtask

  function automatic int batch_share(logic [95:0] packets [$]);
    // largest count of one bank in any window of eight visibilities, from the planned positions
    int worst;
    int counts [0:7];
    int near;
    int far;
    int fraction;
    int w;
    worst = 0;
    for (int start = 0; start + 8 <= packets.size(); start++) begin
      for (int plane = 0; plane < 8; plane++)
        counts[plane] = 0;
      for (int n = start; n < start + 8; n++) begin
        w = $signed(packets[n][71:48]);
        plane_pair(w, near, far, fraction);
        counts[near]++;
        if (fraction != 0)
          counts[far]++;
      end
      for (int plane = 0; plane < 8; plane++)
        if (counts[plane] > worst)
          worst = counts[plane];
    end
    return worst;
  endfunction

  // draw Gaussian w values, in raw Q16.8
  function automatic void draw_gaussian(int count, real sigma_cells, output int draws [$]);
    real value;
    draws.delete();
    for (int n = 0; n < count; n++) begin
      value = gaussian() * sigma_cells * 256.0;
      if (value > 8388000.0)
        value = 8388000.0;
      if (value < -8388000.0)
        value = -8388000.0;
      draws.push_back(int'($floor(value)));
    end
  endfunction

  function automatic void sort_values(int values [$], output int sorted [$]);
    stimulus::sort_values(values, sorted);
  endfunction

  function automatic void quantile_positions(int draws [$], output int positions [0:7]);
    int sorted [$];
    sort_values(draws, sorted);
    for (int k = 0; k < 8; k++) begin
      positions[k] = sorted[(k * (sorted.size() - 1)) / 7];
      if (k > 0 && positions[k] <= positions[k - 1])
        positions[k] = positions[k - 1] + 1;
    end
  endfunction

  function automatic logic [95:0] visibility_with_w(int w, int straddle_percent);
    int column_start;
    int row_start;
    if (chance(straddle_percent)) begin
      column_start = random_range(-7, 31);
      row_start = random_range(-7, 31);
    end else begin
      column_start = random_range(0, 24);
      row_start = random_range(0, 24);
    end
    return visibility_at(column_start, random_range(0, 255), row_start, random_range(0, 255), w);
  endfunction

  // banks that a visibility reads, from the planned positions
  function automatic void banks_of(logic [95:0] packet, output int near, output int far);
    int fraction;
    plane_pair($signed(packet[71:48]), near, far, fraction);
    if (fraction == 0)
      far = near;
  endfunction

  // host order: each window of eight visibilities reads one bank at most four times
  function automatic void interleave_batch(logic [95:0] packets [$], output logic [95:0] ordered [$]);
    logic [95:0] remaining [$];
    int counts [0:7];
    int near;
    int far;
    int pick;
    int best;
    int worst;
    remaining = packets;
    ordered.delete();
    while (remaining.size() > 0) begin
      for (int plane = 0; plane < 8; plane++)
        counts[plane] = 0;
      for (int n = (ordered.size() > 7) ? ordered.size() - 7 : 0; n < ordered.size(); n++) begin
        banks_of(ordered[n], near, far);
        counts[near]++;
        if (far != near)
          counts[far]++;
      end
      pick = 0;
      best = 9;
      for (int n = 0; n < remaining.size(); n++) begin
        banks_of(remaining[n], near, far);
        worst = (counts[near] > counts[far]) ? counts[near] : counts[far];
        if (worst < best) begin
          best = worst;
          pick = n;
        end
        if (worst < 4)
          break;
      end
      ordered.push_back(remaining[pick]);
      remaining.delete(pick);
    end
  endfunction

  // bank rows read: inside the patch, far plane only with f > 0
  function automatic void count_bank_rows(logic [95:0] packet, ref int rows [0:7]);
    int column_start;
    int row_start;
    int near;
    int far;
    int fraction;
    bit columns_inside;
    column_start = ($signed(packet[23:0]) >>> 8) - origin_u_model - 3;
    row_start = ($signed(packet[47:24]) >>> 8) - origin_v_model - 3;
    plane_pair($signed(packet[71:48]), near, far, fraction);
    columns_inside = column_start <= 31 && column_start + 7 >= 0;
    for (int i = 0; i < 8; i++) begin
      if (columns_inside && row_start + i >= 0 && row_start + i <= 31) begin
        rows[near]++;
        if (fraction != 0)
          rows[far]++;
      end
    end
  endfunction

  // ZERO ROWS IN THE RATE
  // Seven of every eight visibilities read eight rows of one bank, so the stream runs at the bank's rate.
  // The visibilities of one tile reach that bank only through zero rows, which take no bank cycle.
  task automatic check_zero_row_rate(int tolerance_permille);
    logic [95:0] batch [$];
    int rows [0:7];
    int busiest;
    int tile;
    int column_start;
    int row_start;
    int w;
    real expected;
    real rate;
    real worst;
    string kinds [0:2];
    kinds = '{"far plane at f = 0", "columns outside", "rows outside"};
    worst = 0.0;
    send_spaced_positions(-2000, 500);
    wait_idle();
    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 8; target++) begin
        batch.delete();
        for (int plane = 0; plane < 8; plane++)
          rows[plane] = 0;
        for (int n = 0; n < 96; n++) begin
          tile = (n + int'(visibilities_since_reset)) % 8;
          column_start = random_range(0, 24);
          row_start = random_range(0, 24);
          w = plan_position[4];
          if (tile == target) begin
            case (kind)
              0: w = plan_position[3];
              1: column_start = chance(50) ? random_range(-14, -8) : random_range(32, 40);
              default: row_start = chance(50) ? random_range(-14, -8) : random_range(32, 40);
            endcase
            if (kind != 0)
              w = w_in_interval(4, random_range(1, 255));
          end
          batch.push_back(visibility_at(column_start, random_range(0, 255), row_start, random_range(0, 255), w));
          count_bank_rows(batch[n], rows);
        end
        busiest = 0;
        for (int plane = 0; plane < 8; plane++)
          if (rows[plane] > busiest)
            busiest = rows[plane];
        expected = real'(busiest) / real'(batch.size());
        if (expected < 16.0 / real'(LANES))
          expected = 16.0 / real'(LANES);
        run_batch(batch, rate);
        $display("INFO zero rows: %s on tile %0d, %0.3f cycles a visibility, %0.3f from the rows read", kinds[kind], target,
                 rate, expected);
        if (rate / expected > worst)
          worst = rate / expected;
        if (rate > expected * (1.0 + real'(tolerance_permille) / 1000.0))
          fail($sformatf("zero rows (%s) of tile %0d cost bank cycles: %0.3f cycles a visibility, %0.3f from the rows read",
                         kinds[kind], target, rate, expected));
      end
    end
    $display("INFO zero rows: worst rate %0.4f of the rows read", worst);
  endtask

  // RATE RULE AT HALF SHARE
  // Kind 0 reads planes 0 and 1, kind 1 planes 2 and 3, each with its support inside the patch.
  // An offset of more than 1/256 of the spacing above the lower plane gives f >= 1 with an inverse rounded up.
  function automatic logic [95:0] half_share_visibility(int kind, bit near_only);
    int k;
    int spacing;
    int w;
    k = 2 * kind;
    spacing = plan_position[k + 1] - plan_position[k];
    if (near_only)
      w = plan_position[k];
    else
      w = random_range(plan_position[k] + spacing / 256 + 1, plan_position[k + 1] - 1);
    return visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255), w);
  endfunction

  task automatic run_half_share(string name, string pattern, bit near_only, inout string misses);
    logic [95:0] batch [$];
    int kind;
    int near;
    int far;
    int share;
    int first;
    int low;
    longint accepted_before;
    longint pauses;
    real q;
    real bound;
    real rate;

    // stream and its share
    for (int n = 0; n < HALF_SHARE_LENGTH; n++) begin
      kind = (pattern[n % pattern.len()] == "a") ? 0 : 1;
      batch.push_back(half_share_visibility(kind, near_only));
      banks_of(batch[n], near, far);
      if (near != 2 * kind || far != (near_only ? near : near + 1))
        fail($sformatf("half-share stimulus %s: visibility %0d reads banks %0d and %0d", name, n, near, far));
    end
    share = batch_share(batch);
    if (share != 4)
      fail($sformatf("half-share stimulus %s has q = %0d/8", name, share));
    q = real'(share) / 8.0;
    bound = 8.0 * q;
    if (16.0 / real'(LANES) > bound)
      bound = 16.0 / real'(LANES);

    // The host must neither pause the stream nor hold back results, or the rate is the host's.
    wait_idle();
    first = result_cycles.size();
    accepted_before = accepted_visibilities;
    pauses = 0;
    foreach (batch[n])
      send_packet(batch[n]);
    while (work_outstanding()) begin
      @(posedge clk);
      if (!res_ready || (accepted_visibilities > accepted_before && vis_queue.size() > 0 && !vis_valid))
        pauses++;
    end
    if (pauses != 0)
      fail($sformatf("half-share stream %s paused by the host in %0d cycles", name, pauses));
    if (result_cycles.size() - first != HALF_SHARE_LENGTH) begin
      fail($sformatf("half-share stream %s returned %0d results", name, result_cycles.size() - first));
      return;
    end

    // middle of the stream
    low = first + (HALF_SHARE_LENGTH - HALF_SHARE_MEASURED) / 2;
    rate = real'(result_cycles[low + HALF_SHARE_MEASURED] - result_cycles[low]) / real'(HALF_SHARE_MEASURED);
    $display("INFO half_share: %s, q = %0d/8, %0.3f cycles a visibility against a rule of %0.2f", name, share, rate, bound);
    $display("FIGURE cycles_per_visibility_half_share_%s %0.2f", name, rate);
    if (rate > bound * RATE_MARGIN)
      misses = {misses, (misses == "") ? "" : ", ", $sformatf("%s at %0.3f against at most %0.3f", name, rate, bound * RATE_MARGIN)};
  endtask

  // TESTS
  task automatic test_workload();
    int draws [$];
    int positions [0:7];
    logic [95:0] batch [$];
    logic [95:0] ordered [$];
    real rate;
    real start_ns;
    real end_ns;
    draw_gaussian(640, 64.0, draws);
    quantile_positions(draws, positions);
    send_origin(100, -200);
    send_gaussian_tables();
    send_positions(positions);
    load_all_planes(8192);
    wait_idle();
    foreach (draws[n])
      batch.push_back(visibility_with_w(draws[n], 5));
    interleave_batch(batch, ordered);
    $display("INFO workload: %0d visibilities, largest bank count in a window of eight %0d drawn, %0d as sent",
             batch.size(), batch_share(batch), batch_share(ordered));
    batch = ordered;
    start_ns = $realtime;
    run_batch(batch, rate);
    end_ns = $realtime;
    $display("FIGURE cycles_per_visibility %0.2f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (rate * real'(LANES) > GOAL_CYCLES_TIMES_LANES)
      fail($sformatf("workload rate %0.3f cycles a visibility misses the goal of %0.2f cycles times lanes",
                     rate, GOAL_CYCLES_TIMES_LANES));
  endtask

  task automatic test_gaussian_uniform();
    int draws [$];
    int positions [0:7];
    logic [95:0] batch [$];
    real rate;
    draw_gaussian(400, 64.0, draws);
    setup_block(1'b1, 8192, -40, 30);
    for (int k = 0; k < 8; k++)
      positions[k] = (-192 * 256) + (k * 384 * 256) / 7;
    send_positions(positions);
    wait_idle();
    foreach (draws[n])
      batch.push_back(visibility_with_w(draws[n], 5));
    $display("INFO gaussian_uniform: largest bank count in a window of eight %0d", batch_share(batch));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_gaussian_uniform %0.2f", rate);
  endtask

  task automatic test_crowded();
    int draws [$];
    int positions [0:7];
    int sorted [$];
    int intervals [0:7];
    logic [95:0] batch [$];
    real rate;
    setup_block(1'b0, 32768, 7, -9);

    // one plane pair
    for (int n = 0; n < 200; n++)
      batch.push_back(random_visibility(0, 3, 3));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_crowded %0.2f", rate);

    // sorted Gaussian stream at equal-count positions
    draw_gaussian(160, 64.0, draws);
    quantile_positions(draws, positions);
    send_positions(positions);
    sort_values(draws, sorted);
    batch.delete();
    foreach (sorted[n])
      batch.push_back(visibility_with_w(sorted[n], 0));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_sorted %0.2f", rate);

    // two tiles on one pair, the others spread
    send_spaced_positions(-2000, 500);
    wait_idle();
    intervals = '{3, 3, 0, 1, 5, 6, 0, 5};
    batch.delete();
    for (int n = 0; n < 160; n++)
      batch.push_back(random_visibility(0, intervals[(n + int'(visibilities_since_reset)) % 8], intervals[(n + int'(visibilities_since_reset)) % 8]));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_two_tiles_one_pair %0.2f", rate);

    // spread over every pair
    batch.delete();
    for (int n = 0; n < 160; n++)
      batch.push_back(random_visibility(0, n % 7, n % 7));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_spread %0.2f", rate);

    // Gaussian w at equal-count positions in drawn order, without the host interleaving
    draw_gaussian(320, 64.0, draws);
    quantile_positions(draws, positions);
    send_positions(positions);
    wait_idle();
    batch.delete();
    foreach (draws[n])
      batch.push_back(visibility_with_w(draws[n], 5));
    $display("INFO crowded: drawn order, largest bank count in a window of eight %0d", batch_share(batch));
    run_batch(batch, rate);
    $display("FIGURE cycles_per_visibility_random_order %0.2f", rate);

    check_zero_row_rate(10);
  endtask

  task automatic test_half_share();
    int positions [0:7];
    int spacing;
    string misses;
    if (LANES != 4) begin
      $display("INFO half_share: not run, its streams are built for LANES = 4 and the block has LANES = %0d", LANES);
      return;
    end
    ready_percent = 100;
    ready_low = 1'b0;
    vis_gap_percent = 0;
    setup_block(1'b0, 32768, -21, 13);

    // uneven spacings, inverses rounded up as the host computes them
    positions = '{-1500 * 256, -1100 * 256, -650 * 256, -250 * 256, 0, 300 * 256, 800 * 256, 1500 * 256};
    for (int k = 0; k < 8; k++) begin
      spacing = (k < 7) ? positions[k + 1] - positions[k] : 0;
      send_position(k, positions[k], (k < 7) ? ((longint'(1) <<< 36) + longint'(spacing) - 1) / longint'(spacing) : 0);
    end
    wait_idle();

    misses = "";
    run_half_share("runs_of_four", "aaaabbbb", 1'b0, misses);
    run_half_share("alternating", "abababab", 1'b0, misses);
    run_half_share("runs_of_two", "aabbaabb", 1'b0, misses);
    run_half_share("near_planes", "aaaabbbb", 1'b1, misses);
    if (misses != "")
      fail($sformatf("rate rule max(16/LANES, 8q) plus 1%% missed at q = 1/2, in cycles a visibility: %s", misses));
  endtask

  task automatic test_backpressure();
    longint accepted_before;
    longint accepted_at_tail;
    bit ready_fell;
    setup_block(1'b0, 32768, -3, 11);
    vis_gap_percent = 15;
    for (int n = 0; n < 700; n++)
      send_packet(random_visibility(10, 0, 6));
    for (int phase = 0; phase < 6; phase++) begin
      // random stalls
      ready_percent = (phase % 3 == 0) ? 100 : (phase % 3 == 1) ? 50 : 20;
      wait_cycles(250);

      // long stall
      ready_percent = 100;
      ready_low = 1'b1;
      ready_fell = 1'b0;
      accepted_before = accepted_packets;
      for (int n = 0; n < 400; n++) begin
        @(posedge clk);
        if (n == 250)
          accepted_at_tail = accepted_packets;
        if (n >= 250 && vis_valid && !vis_ready)
          ready_fell = 1'b1;
      end
      if (accepted_packets != accepted_at_tail)
        fail($sformatf("block still accepted visibilities %0d cycles into a result stall", 250));
      if (vis_queue.size() > 0 && !ready_fell)
        fail("vis_ready never fell during a long result stall");
      $display("INFO backpressure stall %0d: %0d packets accepted while res_ready was low", phase,
               accepted_at_tail - accepted_before);
      ready_low = 1'b0;
    end
    ready_percent = 60;
    wait_idle();
    ready_percent = 100;
    vis_gap_percent = 0;

    // stall from an empty block
    ready_low = 1'b1;
    accepted_before = accepted_packets;
    for (int n = 0; n < 80; n++)
      send_packet(random_visibility(0, 0, 6));
    wait_cycles(400);
    if (vis_queue.size() == 0 || vis_ready)
      fail("vis_ready did not fall with the block full");
    $display("INFO backpressure: the block took %0d visibilities with res_ready low", accepted_packets - accepted_before);
    ready_low = 1'b0;
    wait_idle();
  endtask

  task automatic test_config_midstream();
    logic [127:0] entry;
    logic [127:0] other;
    int w;
    setup_block(1'b0, 32768, 2, 5);

    // table entry replaced between two visibilities
    for (int round = 0; round < 6; round++) begin
      int index;
      int table_select;
      index = random_range(0, 255);
      table_select = round % 2;
      w = w_in_interval(random_range(0, 6), random_range(1, 255));
      send_packet(visibility_at(random_range(0, 24), index, random_range(0, 24), index, w));
      send_table_entry(table_select, index, random_normalized_entry());
      send_packet(visibility_at(random_range(0, 24), index, random_range(0, 24), index, w));
    end

    // lower halves of many entries, then their upper halves: only the last pending pairs
    for (int order = 0; order < 2; order++) begin
      int indices [0:4];
      logic [127:0] entries [0:4];
      for (int n = 0; n < 5; n++) begin
        indices[n] = 16 + 8 * order + n;
        entries[n] = random_normalized_entry();
        send_packet(table_packet(0, indices[n], 1'b0, entries[n][63:0]));
      end
      if (order == 1)
        send_packet(table_packet(0, indices[4], 1'b1, entries[4][127:64]));
      for (int n = 0; n < 5; n++)
        if (!(order == 1 && n == 4))
          send_packet(table_packet(0, indices[n], 1'b1, entries[n][127:64]));
      for (int n = 0; n < 5; n++)
        send_packet(visibility_at(random_range(0, 24), indices[n], random_range(0, 24), random_range(0, 255),
                                  w_in_interval(2, 100)));
    end

    // u lower, v lower, u upper, v upper: nothing pairs
    entry = random_normalized_entry();
    other = random_normalized_entry();
    send_packet(table_packet(0, 40, 1'b0, entry[63:0]));
    send_packet(table_packet(1, 40, 1'b0, other[63:0]));
    send_packet(table_packet(0, 40, 1'b1, entry[127:64]));
    send_packet(table_packet(1, 40, 1'b1, other[127:64]));
    send_packet(visibility_at(5, 40, 6, 40, w_in_interval(1, 60)));

    // upper half with no pending lower
    entry = random_normalized_entry();
    send_packet(table_packet(1, 41, 1'b1, entry[127:64]));
    send_packet(visibility_at(5, 41, 6, 41, w_in_interval(1, 60)));

    // same index in the other table
    send_packet(table_packet(0, 42, 1'b0, entry[63:0]));
    send_packet(table_packet(1, 42, 1'b1, entry[127:64]));
    send_packet(visibility_at(5, 42, 6, 42, w_in_interval(1, 60)));

    // other packet types between the halves keep the pending lower
    entry = random_normalized_entry();
    send_packet(table_packet(0, 43, 1'b0, entry[63:0]));
    send_packet({4'd7, 28'($urandom), 32'($urandom), 32'($urandom)});
    send_packet(visibility_at(5, 43, 6, 43, w_in_interval(4, 60)));
    send_packet(position_packet(5, plan_position[5], plan_inverse[5]));
    send_packet(origin_packet(plan_origin_u, plan_origin_v));
    send_packet(table_packet(0, 43, 1'b1, entry[127:64]));
    send_packet(visibility_at(5, 43, 6, 43, w_in_interval(4, 60)));

    // lower half twice, the second is used
    entry = random_normalized_entry();
    other = random_normalized_entry();
    send_packet(table_packet(1, 44, 1'b0, entry[63:0]));
    send_packet(table_packet(1, 44, 1'b0, other[63:0]));
    send_packet(table_packet(1, 44, 1'b1, entry[127:64]));
    send_packet(visibility_at(5, 44, 6, 44, w_in_interval(5, 60)));

    // pending lower of another index is replaced, then dropped
    entry = random_normalized_entry();
    send_packet(table_packet(1, 45, 1'b0, entry[63:0]));
    send_packet(table_packet(1, 46, 1'b0, entry[63:0]));
    send_packet(table_packet(1, 45, 1'b1, entry[127:64]));
    send_packet(table_packet(1, 46, 1'b1, entry[127:64]));
    send_packet(visibility_at(5, 45, 6, 45, w_in_interval(5, 60)));
    send_packet(visibility_at(5, 46, 6, 46, w_in_interval(5, 60)));

    // every unknown type, with random fields
    for (int kind = 5; kind < 16; kind++) begin
      send_packet({kind[3:0], 28'($urandom), 32'($urandom), 32'($urandom)});
      send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255),
                                w_in_interval(kind % 7, random_range(0, 255))));
    end

    // positions moved one at a time between visibilities
    for (int round = 0; round < 8; round++) begin
      int k;
      k = random_range(1, 6);
      w = w_in_interval(k, 128);
      send_packet(visibility_at(4, 17, 9, 33, w));
      send_position(k, plan_position[k] + random_range(-200, 200) * 256, plan_inverse[k] + random_range(-5000, 5000));
      send_packet(visibility_at(4, 17, 9, 33, w));
      send_position(k - 1, plan_position[k - 1], inverse_of(plan_position[k] - plan_position[k - 1]));
      send_packet(visibility_at(4, 17, 9, 33, w));
    end
    send_spaced_positions(-2000, 500);

    // origin moved between visibilities
    for (int round = 0; round < 8; round++) begin
      int u;
      int v;
      u = (plan_origin_u + 10) * 256 + 77;
      v = (plan_origin_v + 12) * 256 + 99;
      w = w_in_interval(round % 7, 90);
      send_packet(visibility_packet(u, v, w, take_tag()));
      send_origin(plan_origin_u + random_range(-6, 6), plan_origin_v + random_range(-6, 6));
      send_packet(visibility_packet(u, v, w, take_tag()));
    end

    // dense random mix
    for (int n = 0; n < 300; n++) begin
      case (random_range(0, 9))
        0: send_table_entry(random_range(0, 1), random_range(0, 255), random_normalized_entry());
        1: send_packet(table_packet(random_range(0, 1), random_range(0, 255), 1'(random_range(0, 1)), {$urandom, $urandom}));
        2: send_origin(random_range(-4, 4), random_range(-4, 4));
        3: begin
          int k;
          k = random_range(0, 6);
          send_position(k, plan_position[k], plan_inverse[k] + random_range(-20000, 20000));
        end
        default: send_packet(random_visibility(10, 0, 6));
      endcase
    end
    wait_idle();
  endtask

  task automatic test_plane_load();
    longint start;
    longint sent_before;
    setup_block(1'b0, 32768, -11, 4);

    // full rate
    sent_before = load_sent;
    start = cycle;
    load_all_planes(32768);
    wait_idle();
    $display("INFO plane_load: %0d writes at full rate in %0d cycles, credit latency %0d cycles",
             load_sent - sent_before, cycle - start, last_credit_latency);
    check_every_word();

    // with gaps
    load_gap_percent = 40;
    for (int plane = 0; plane < 8; plane += 3)
      load_plane(plane, 32768);
    wait_idle();
    load_gap_percent = 0;
    check_every_word();

    // writes to planes that no queued visibility uses
    send_spaced_positions(-2000, 500);
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      load_gap_percent = (round == 0) ? 0 : 30;
      for (int n = 0; n < 160; n++)
        send_packet(random_visibility(10, (round == 0) ? 0 : 4, (round == 0) ? 2 : 6));
      for (int plane = (round == 0) ? 4 : 0; plane < ((round == 0) ? 8 : 4); plane++)
        for (int index = 0; index < 128; index += 2)
          send_write({plane[2:0], index[6:0]}, random_word(32768), 0);
      wait_idle();
    end
    load_gap_percent = 0;

    // single words and rewrites of one word
    for (int n = 0; n < 40; n++) begin
      logic [9:0] address;
      address = 10'($urandom);
      send_write(address, random_word(32768), 0);
      if (n % 5 == 0)
        send_write(address, random_word(32768), 0);
      send_packet(random_visibility(0, (address[9:7] == 0) ? 0 : int'(address[9:7]) - 1, (address[9:7] == 7) ? 6 : int'(address[9:7])));
    end
    wait_idle();

    // reload and check every word
    load_all_planes(32768);
    wait_idle();
    check_every_word();
  endtask

  task automatic test_edges();
    int column_starts [0:18];
    int row_starts [0:10];
    int positions [0:7];
    int w;
    int exact;
    setup_block(1'b0, 32768, 0, 0);

    // supports outside and straddling every side
    column_starts = '{-12, -9, -8, -7, -4, -1, 0, 1, 7, 8, 15, 23, 24, 25, 28, 31, 32, 33, 40};
    row_starts = '{-9, -8, -7, -3, 0, 5, 24, 27, 31, 32, 35};
    foreach (column_starts[a])
      foreach (row_starts[b])
        send_packet(visibility_at(column_starts[a], random_range(0, 255), row_starts[b], random_range(0, 255),
                                  w_in_interval(random_range(0, 6), random_range(0, 255))));

    // origin moves and coordinate extremes
    send_origin(1000, -1000);
    for (int n = 0; n < 20; n++)
      send_packet(random_visibility(50, 0, 6));
    send_origin(-32768, 32767);
    send_packet(visibility_packet(-8388608, 8388607, 0, take_tag()));
    send_packet(visibility_packet(-8388608 + 2 * 256, 8388607 - 5 * 256, 0, take_tag()));
    send_packet(visibility_packet(8388607, -8388608, 0, take_tag()));
    send_packet(visibility_packet((-32768 + 20) * 256 + 3, (32767 - 20) * 256 + 200, 0, take_tag()));
    send_origin(32767, -32768);
    send_packet(visibility_packet(-8388608, 8388607, 0, take_tag()));
    send_packet(visibility_packet(8388607, -8388608 + 255, 0, take_tag()));
    send_packet(visibility_packet(8388607 - 30 * 256, -8388608 + 40 * 256, 0, take_tag()));
    send_origin(32760, -32768);
    send_packet(visibility_packet(8388607, -8388608 + 3 * 256, 0, take_tag()));
    send_packet(visibility_packet(8388607 - 256, -8388608, 0, take_tag()));
    send_origin(-5, 7);
    for (int n = 0; n < 20; n++)
      send_packet(random_visibility(60, 0, 6));

    // w at and around every position
    send_origin(3, -4);
    for (int k = 0; k < 8; k++)
      for (int delta = -1; delta <= 1; delta++)
        send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255),
                                  plan_position[k] + delta));
    send_packet(visibility_at(3, 9, 4, 10, 8388607));
    send_packet(visibility_at(3, 9, 4, 10, -8388608));
    send_packet(visibility_at(3, 9, 4, 10, plan_position[0] - 100000));
    send_packet(visibility_at(3, 9, 4, 10, plan_position[7] + 100000));

    // wide spacings against exact division
    positions = '{-3000 * 256, -1200 * 256, -400 * 256, -100 * 256, 50 * 256, 1000 * 256, 3200 * 256, 12000 * 256};
    send_positions(positions);
    for (int n = 0; n < 24; n++) begin
      if (n < 20)
        w = positions[6] + int'((longint'(positions[7] - positions[6]) * n) / 20) + random_range(0, 255);
      else
        w = positions[7] - (n - 19);
      send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255), w));
      exact = int'(((longint'(w) - positions[6]) * 256) / (longint'(positions[7]) - positions[6]));
      if (n % 6 == 5)
        $display("INFO edges: w %0d fraction by inverse %0d, by exact division %0d", w,
                 int'(((longint'(w) - positions[6]) * inverse_of(positions[7] - positions[6])) >>> 28), exact);
    end
    for (int k = 0; k < 7; k++)
      for (int n = 0; n < 4; n++)
        send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255),
                                  w_in_interval(k, random_range(0, 255))));

    // one interval over the whole w range
    positions = '{-8388608, 8388600, 8388601, 8388602, 8388603, 8388604, 8388605, 8388607};
    send_positions(positions);
    foreach (positions[k])
      send_packet(visibility_at(10, 20, 11, 30, positions[k]));
    send_packet(visibility_at(10, 20, 11, 30, 8388599));
    send_packet(visibility_at(10, 20, 11, 30, 0));
    send_packet(visibility_at(10, 20, 11, 30, -8388607));
    for (int n = 0; n < 10; n++)
      send_packet(visibility_at(10, 20, 11, 30, random_range(-8388608, 8388599)));

    // narrow intervals and the largest inverse
    positions = '{-512, -510, -500, 0, 1, 3, 1000, 1200};
    for (int k = 0; k < 8; k++)
      send_position(k, positions[k], (k == 4) ? INVERSE_MAXIMUM : inverse_of((k < 7) ? positions[k + 1] - positions[k] : 1));
    send_position(6, positions[6], INVERSE_MAXIMUM);
    for (w = -513; w <= 4; w++)
      if (w <= -508 || w >= -2)
        send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255), w));
    send_packet(visibility_at(12, 1, 12, 2, 1199));
    send_packet(visibility_at(12, 1, 12, 2, 1000 + 1));

    // positions out of order, the rule of the specification
    positions = '{-4000, -2000, 1000, 500, 500, 2000, 1500, 3000};
    send_positions(positions);
    for (w = -4100; w <= 3100; w += 300)
      send_packet(visibility_at(random_range(0, 24), random_range(0, 255), random_range(0, 24), random_range(0, 255), w));
    send_packet(visibility_at(2, 2, 2, 2, 500));
    send_packet(visibility_at(2, 2, 2, 2, 1500));
    send_packet(visibility_at(2, 2, 2, 2, 1000));
    wait_idle();
  endtask

  task automatic test_saturation();
    int taps [0:7];
    logic [127:0] entries [0:15];
    longint rows_positive;
    longint rows_negative;
    longint planes_positive;
    longint planes_negative;
    setup_block(1'b0, 32768, 0, 0);

    // full-scale planes
    for (int index = 0; index < 128; index++) begin
      send_write({3'd0, index[6:0]}, {8{16'h7fff, 16'h7fff}}, 0);
      send_write({3'd1, index[6:0]}, {8{16'h8000, 16'h8000}}, 0);
      send_write({3'd2, index[6:0]}, {4{16'h8000, 16'h7fff, 16'h7fff, 16'h8000}}, 0);
      send_write({3'd3, index[6:0]}, {8{16'h8000, 16'h7fff}}, 0);
    end

    // largest normalized entries
    for (int j = 0; j < 8; j++)
      taps[j] = 4096;
    entries[0] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = -4096;
    entries[1] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = (j == 3) ? -32768 : 0;
    entries[2] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = (j % 2 == 0) ? 4096 : -4096;
    entries[3] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = (j == 4) ? 32767 : 0;
    entries[4] = pack_taps(taps);

    // over-range entries
    for (int j = 0; j < 8; j++)
      taps[j] = 32767;
    entries[8] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = -32768;
    entries[9] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = (j % 2 == 0) ? 32767 : -32768;
    entries[10] = pack_taps(taps);
    for (int j = 0; j < 8; j++)
      taps[j] = (j < 4) ? 20000 : -20000;
    entries[11] = pack_taps(taps);
    for (int n = 12; n < 16; n++)
      entries[n] = random_wide_entry();
    for (int n = 5; n < 8; n++)
      entries[n] = random_normalized_entry();
    for (int n = 0; n < 16; n++) begin
      send_table_entry(0, n, entries[n]);
      send_table_entry(1, n, entries[n]);
    end
    send_spaced_positions(-2000, 500);
    wait_idle();

    // normalized
    row_saturations_positive = 0;
    row_saturations_negative = 0;
    plane_saturations_positive = 0;
    plane_saturations_negative = 0;
    result_saturations = 0;
    for (int u_index = 0; u_index < 8; u_index++)
      for (int v_index = 0; v_index < 8; v_index++)
        for (int k = 0; k < 3; k++)
          send_packet(visibility_at(random_range(0, 24), u_index, random_range(0, 24), v_index,
                                    w_in_interval(k, (v_index % 3 == 0) ? 0 : random_range(1, 255))));
    wait_idle();
    $display("INFO saturation: normalized tables gave %0d/%0d row and %0d/%0d plane saturations (positive/negative)",
             row_saturations_positive, row_saturations_negative, plane_saturations_positive, plane_saturations_negative);

    // over-range
    row_saturations_positive = 0;
    row_saturations_negative = 0;
    plane_saturations_positive = 0;
    plane_saturations_negative = 0;
    for (int u_index = 8; u_index < 16; u_index++)
      for (int v_index = 0; v_index < 16; v_index++)
        for (int k = 0; k < 4; k++)
          send_packet(visibility_at(random_range(-2, 24), u_index, random_range(-2, 24), v_index,
                                    w_in_interval(k, (k == 3) ? 255 : random_range(0, 255))));
    for (int n = 0; n < 64; n++)
      send_packet(visibility_at(random_range(0, 24), random_range(0, 15), random_range(0, 24), random_range(0, 15),
                                plan_position[7] + random_range(0, 1000)));
    wait_idle();
    rows_positive = row_saturations_positive;
    rows_negative = row_saturations_negative;
    planes_positive = plane_saturations_positive;
    planes_negative = plane_saturations_negative;
    $display("INFO saturation: over-range tables gave %0d/%0d row and %0d/%0d plane saturations, %0d result saturations",
             rows_positive, rows_negative, planes_positive, planes_negative, result_saturations);
    if (rows_positive == 0 || rows_negative == 0 || planes_positive == 0 || planes_negative == 0)
      fail("saturation stimulus did not reach both limits of the row and plane sums");
  endtask

  // traffic that keeps to planes 0 to 3 while writes go to planes 5 to 7
  function automatic void low_plane_traffic(int count);
    for (int n = 0; n < count; n++)
      send_packet(random_visibility(10, 0, 2));
  endfunction

  function automatic void high_plane_writes(int count);
    for (int n = 0; n < count; n++)
      send_write({3'(random_range(5, 7)), 7'($urandom)}, random_word(32768), 0);
  endfunction

  task automatic test_reset_traffic();
    longint resets_before;
    setup_block(1'b0, 32768, 6, -2);
    for (int episode = 0; episode < 6; episode++) begin
      // configuration change, confirmed before the reset
      send_origin(random_range(-8, 8), random_range(-8, 8));
      for (int n = 0; n < 6; n++)
        send_table_entry(random_range(0, 1), random_range(0, 255), random_normalized_entry());
      send_spaced_positions(-2000 + 10 * episode, 500);
      low_plane_traffic(4);
      wait_idle();

      // traffic with a reset at a random point
      ready_percent = (episode % 2 == 0) ? 100 : 70;
      low_plane_traffic(200);
      high_plane_writes(1200);
      resets_before = reset_count;
      pulse_reset(random_range(30, 400), RESET_MINIMUM);
      if (reset_count != resets_before + 1)
        fail("reset was not seen by the scoreboard");
      wait_cycles(300);
      ready_percent = 100;
      wait_idle();
    end
    $display("INFO reset_traffic: %0d resets, %0d results dropped, %0d writes resent, visibilities taken in the first ready cycle %0d, writes sent in the first cycle %0d",
             reset_count - 1, discarded_results, writes_requeued, first_cycle_visibilities, first_cycle_writes);
    if (first_cycle_visibilities < 6 || first_cycle_writes < 6)
      fail("an access in the first cycle after a reset was not exercised");
    if (discarded_results == 0 || writes_requeued == 0)
      fail("no result or write was in flight at a reset");
    check_every_word();
  endtask

  task automatic test_reset_load();
    longint base;
    int latency;
    logic [9:0] address;
    setup_block(1'b0, 32768, 0, 0);

    // passage time of one write
    send_write(10'h155, random_word(32768), 0);
    wait_idle();
    latency = int'(last_credit_latency);
    $display("INFO reset_load: a write returns its credit %0d cycles after load_valid", latency);

    // reset in each cycle of one write's passage, host released late
    for (int offset = -1; offset <= latency + 1; offset++) begin
      wait_idle();
      load_release_delay = random_range(1, 6);
      base = cycle + 4;
      address = 10'($urandom);
      send_write(address, random_word(32768), base + 3);
      schedule_reset(base + 3 + offset - 2, RESET_MINIMUM + (offset + 3) % 3);
      wait_cycles(8);
      while (reset_busy())
        @(posedge clk);
      wait_idle();
    end

    // block-only reset in the middle of a plane load
    for (int round = 0; round < 4; round++) begin
      load_release_delay = random_range(0, 8);
      load_plane(random_range(0, 7), 32768);
      load_plane(random_range(0, 7), 32768);
      pulse_reset(random_range(10, 150), RESET_MINIMUM + round);
      wait_idle();
    end
    load_release_delay = 0;
    $display("INFO reset_load: %0d resets, %0d writes resent", reset_count - 1, writes_requeued);
    if (writes_requeued == 0)
      fail("no write was in flight at a reset");
    check_every_word();
  endtask

  task automatic test_reset_random();
    setup_block(1'b0, 32768, -7, 3);
    for (int episode = 0; episode < 10; episode++) begin
      ready_percent = random_range(40, 100);
      vis_gap_percent = random_range(0, 30);
      load_gap_percent = random_range(0, 50);
      load_release_delay = random_range(0, 5);
      for (int n = 0; n < 240; n++) begin
        case (random_range(0, 15))
          0: send_table_entry(random_range(0, 1), random_range(0, 255), random_normalized_entry());
          1: send_packet(table_packet(random_range(0, 1), random_range(0, 255), 1'(random_range(0, 1)), {$urandom, $urandom}));
          2: send_origin(random_range(-5, 5), random_range(-5, 5));
          3: begin
            int k;
            k = random_range(0, 6);
            send_position(k, plan_position[k], inverse_of(plan_position[k + 1] - plan_position[k]) + random_range(-99, 99));
          end
          4: send_packet({4'(random_range(5, 15)), 28'($urandom), 32'($urandom), 32'($urandom)});
          5, 6: send_write(10'($urandom), random_word(32768), 0);
          default: send_packet(random_visibility(15, 0, 6));
        endcase
      end
      if (episode == 4) begin
        // back-to-back pair
        schedule_reset(cycle + 40, RESET_MINIMUM);
        schedule_reset(cycle + 40 + RESET_MINIMUM + 1, RESET_MINIMUM + 2);
        wait_cycles(44);
        while (reset_busy())
          @(posedge clk);
      end else
        pulse_reset(random_range(5, 500), random_range(RESET_MINIMUM, 20));
      ready_percent = 100;
      vis_gap_percent = 0;
      wait_idle();
    end

    // idle inputs through reset, with results waiting
    ready_low = 1'b1;
    for (int n = 0; n < 12; n++)
      send_packet(random_visibility(0, 0, 6));
    wait_accepted();
    load_paused = 1'b1;
    wait_cycles(30);
    if (expect_queue.size() == 0)
      fail("no results were waiting before the idle reset");
    pulse_reset(3, RESET_MINIMUM + 3);
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      if (res_valid || load_credit)
        fail($sformatf("output after an idle reset with nothing sent: res_valid %b load_credit %b", res_valid, load_credit));
    end
    if (!vis_ready || !load_ready)
      fail($sformatf("block did not come up after an idle reset: vis_ready %b load_ready %b", vis_ready, load_ready));
    ready_low = 1'b0;
    load_paused = 1'b0;
    for (int n = 0; n < 40; n++)
      send_packet(random_visibility(10, 0, 6));
    wait_idle();
    $display("INFO reset_random: %0d resets, %0d results dropped, %0d writes resent", reset_count - 1, discarded_results, writes_requeued);
    check_every_word();
  endtask

  task automatic test_model_vectors();
    int records;
    int visibilities;
    logic [RECORD_BITS-1:0] record;
    for (int n = 0; n < RECORD_LIMIT; n++)
      vector_records[n] = {4'(KIND_UNREAD), 268'b0};
    $readmemh(VECTOR_FILE, vector_records);
    if (vector_records[0][271:268] == 4'(KIND_UNREAD)) begin
      fail($sformatf("%s missing or empty", VECTOR_FILE));
      return;
    end
    check_file_expect = 1'b1;
    records = 0;
    visibilities = 0;
    for (int n = 0; n < RECORD_LIMIT; n++) begin
      record = vector_records[n];
      records++;
      case (int'(record[271:268]))
        KIND_END: break;
        KIND_PLANE_WRITE: send_write(record[265:256], record[255:0], 0);
        KIND_PACKET: begin
          send_packet(record[95:0]);
          if (record[95:92] == TYPE_VISIBILITY)
            visibilities++;
        end
        KIND_EXPECT: file_expect_queue.push_back(record[63:0]);
        KIND_DRAIN: wait_idle();
        default: begin
          fail($sformatf("record %0d of %s has unknown kind %0d", n, VECTOR_FILE, record[271:268]));
          return;
        end
      endcase
      if (n == RECORD_LIMIT - 1)
        fail("model vectors have no end record");
    end
    wait_idle();
    if (file_expect_queue.size() != 0)
      fail($sformatf("%0d model vector results never arrived", file_expect_queue.size()));
    $display("INFO model_vectors: %0d records, %0d visibilities replayed", records, visibilities);
  endtask

  // GENERATOR SELF-CHECK
  function automatic void check_generators();
    logic [31:0] sample;
    logic [127:0] entry;
    logic signed [15:0] tap;
    int seen_i;
    int seen_q;
    int total;
    int nonzero;
    seen_i = 0;
    seen_q = 0;
    for (int n = 0; n < 16; n++) begin
      sample = random_sample((n % 2 == 0) ? 32768 : 300);
      seen_i += (sample[15:0] != 0) ? 1 : 0;
      seen_q += (sample[31:16] != 0) ? 1 : 0;
    end
    if (seen_i < 8 || seen_q < 8)
      fail("sample generator returns constant halves");
    for (int n = 0; n < 16; n++) begin
      entry = random_normalized_entry();
      total = 0;
      nonzero = 0;
      for (int j = 0; j < 8; j++) begin
        tap = entry[16 * j +: 16];
        total += (tap < 0) ? -int'(tap) : int'(tap);
        nonzero += (tap != 0) ? 1 : 0;
      end
      if (total > 32768 || nonzero < 4)
        fail($sformatf("table generator gave %032h", entry));
    end
  endfunction

  // MAIN
  bit program_started = 1'b0;

  task automatic finish_run(longint minimum_results);
    wait_idle();
    wait_cycles(20);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d results lost", expect_queue.size()));
    if (result_count < minimum_results)
      fail($sformatf("only %0d results seen", result_count));
    if (load_credits != CREDITS)
      fail($sformatf("host holds %0d credits at the end", load_credits));
    if (!failed) begin
      $display("INFO %s: %0d results, %0d packets, %0d writes, %0d resets, %0d cycles", test_name, result_count,
               accepted_packets, load_credited, reset_count - 1, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":          seed = 101;
      "gaussian_uniform":  seed = 202;
      "crowded":           seed = 303;
      "backpressure":      seed = 404;
      "config_midstream":  seed = 505;
      "plane_load":        seed = 606;
      "edges":             seed = 707;
      "saturation":        seed = 808;
      "reset_traffic":     seed = 909;
      "reset_load":        seed = 1010;
      "reset_random":      seed = 1111;
      "model_vectors":     seed = 1212;
      default:             seed = 0;
    endcase
    if (seed == 0)
      fail($sformatf("unknown test %s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_generators();

    // model and host start state
    for (int address = 0; address < 1024; address++)
      plane_model[address] = '0;
    for (int table_select = 0; table_select < 2; table_select++)
      for (int index = 0; index < 256; index++) begin
        table_model[table_select][index] = '0;
        table_sequence[table_select][index] = 0;
      end
    for (int k = 0; k < 8; k++) begin
      position_model[k] = 0;
      inverse_model[k] = 0;
      position_sequence[k] = 0;
      plan_position[k] = 0;
      plan_inverse[k] = 0;
      plane_pending[k] = 0;
      plane_use[k] = 0;
    end
    vis_current_expect = '{result: '0, packet: '0, near: 0, far: 0, fraction: 0, order: 0};
    load_current = '{address: '0, data: '0, not_before: 0, sampled: 0};
    schedule_reset(0, 12);

    @(posedge clk);
    while (!reset_seen || reset_busy())
      @(posedge clk);
    program_started = 1'b1;
  end

  // one program a test, each in its own process
  initial begin
    wait (program_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "gaussian_uniform") begin
      test_gaussian_uniform();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "crowded") begin
      test_crowded();
      test_half_share();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "config_midstream") begin
      test_config_midstream();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "plane_load") begin
      test_plane_load();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "edges") begin
      test_edges();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "saturation") begin
      test_saturation();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "reset_load") begin
      test_reset_load();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_run(64);
    end
  end

  initial begin
    wait (program_started);
    if (test_name == "model_vectors") begin
      test_model_vectors();
      finish_run(64);
    end
  end

endmodule
