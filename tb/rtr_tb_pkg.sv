`timescale 1ns/1ps

package rtr_tb_pkg;

  // REGISTER MAP
  localparam logic [12:0] REG_ID         = 13'h0000;
  localparam logic [12:0] REG_CTRL       = 13'h0004;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h0008;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h000C;
  localparam logic [12:0] REG_TBL_CMD    = 13'h0010;
  localparam logic [12:0] REG_LINK       = 13'h0014;
  localparam int RING_BASE  = 'h00;
  localparam int RING_SIZE  = 'h04;
  localparam int RING_HEAD  = 'h08;
  localparam int RING_TAIL  = 'h0C;
  localparam int RING_CTRL  = 'h10;
  localparam int RING_DROPS = 'h14;
  localparam logic [31:0] ID_VALUE = 32'h5254_5202;

  function automatic logic [12:0] ring_reg(int dest, int offset);
    return 13'('h100 + 'h20 * dest + offset);
  endfunction

  function automatic logic [12:0] counter_reg(int lane, int kind);
    return 13'('h200 + 'h20 * lane + 4 * kind);
  endfunction

  function automatic logic [12:0] table_reg(int part, int entry);
    return 13'('h1000 + (part << 10) + (entry << 2));
  endfunction

  // FRAME OUTCOMES, IN COUNTER ORDER
  localparam int FRAME_OK = 0;
  localparam int CRC_ERR  = 1;
  localparam int CODE_ERR = 2;
  localparam int ABORTED  = 3;
  localparam int OVERSIZE = 4;
  localparam int NO_ROUTE = 5;
  localparam int LOST     = 6;
  localparam int LINE_ERR = 7;
  localparam string OUTCOME_NAME [8] = '{"frame_ok", "crc_err", "code_err", "abort", "oversize", "no_route", "lost", "line_err"};

  // ERROR INJECTION
  typedef enum int {
    INJ_NONE,
    INJ_CRC,           // payload bit flipped after the CRC
    INJ_SHORT,         // fewer than 8 bytes
    INJ_ABORT,         // ABORT in place of the rest of the frame
    INJ_OVERSIZE,      // more than 512 bytes
    INJ_INVALID,       // invalid code inside the frame
    INJ_DISPARITY,     // disparity error inside the frame
    INJ_IDLE_INSIDE,   // K28.5 between SOF and EOF
    INJ_COUNT_INSIDE,  // count set between SOF and EOF
    INJ_SOF_INSIDE,    // frame cut short by the next frame's SOF
    INJ_BAD_SOF,       // SOF turned into an invalid code
    INJ_BAD_COUNT      // bit 4 of the COUNT byte flipped after the CRC
  } injection_t;

  // CONTROL CHARACTERS
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  // 8B/10B TABLES
  // Written abcdei and fghj as in the standard, for a negative running disparity.
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [5:0] CODE6_K28 = 6'b001111;
  localparam logic [3:0] CODE4_DATA [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_A7 = 4'b0111;
  localparam logic [3:0] CODE4_CTRL [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  function automatic int ones(logic [9:0] bits);
    return $countones(bits);
  endfunction

  function automatic logic [5:0] reverse6(logic [5:0] code);
    return {code[0], code[1], code[2], code[3], code[4], code[5]};
  endfunction

  function automatic logic [3:0] reverse4(logic [3:0] code);
    return {code[0], code[1], code[2], code[3]};
  endfunction

  // After a positive running disparity every code takes its complement, except the balanced data codes that
  // the standard keeps, which are all but D.7 and D.x.3. Control 4b codes always take it.
  function automatic logic [9:0] encode(bit control, logic [7:0] value, inout bit rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    x = value[4:0];
    y = value[7:5];

    six = (control && x == 28) ? CODE6_K28 : CODE6[x];
    if (rd && (ones(10'(six)) != 3 || x == 7))
      six = ~six;
    if (ones(10'(six)) > 3)
      rd = 1;
    else if (ones(10'(six)) < 3)
      rd = 0;

    if (control)
      four = CODE4_CTRL[y];
    else if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      four = CODE4_A7;
    else
      four = CODE4_DATA[y];
    if (rd && (control || ones(10'(four)) != 2 || y == 3))
      four = ~four;
    if (ones(10'(four)) > 2)
      rd = 1;
    else if (ones(10'(four)) < 2)
      rd = 0;

    return {reverse4(four), reverse6(six)};
  endfunction

  // Neither symbol below changes the running disparity under any reading of how a receiver takes it from a
  // symbol in error, so one error never spreads into the next character.
  function automatic logic [9:0] invalid_symbol(bit rd);
    return rd ? {reverse4(4'b1011), 6'b111111} : {reverse4(4'b0100), 6'b000000};
  endfunction

  function automatic logic [9:0] disparity_symbol(bit rd);
    bit other;
    other = !rd;
    return encode(0, 8'h20, other);
  endfunction

  // CRC-16 AND SEC-DED
  function automatic logic [15:0] crc16(const ref byte unsigned bytes[$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [6:0] check_bits(logic [31:0] data);
    logic [38:0] code;
    int position;
    int data_index;
    logic [6:0] result;
    code = '0;
    data_index = 0;
    for (position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[data_index];
        data_index++;
      end
    end
    result = '0;
    for (int i = 0; i < 6; i++)
      for (position = 1; position <= 38; position++)
        if (position[i] && (position & (position - 1)) != 0)
          result[i] ^= code[position];
    result[6] = ^{result[5:0], data};
    return result;
  endfunction

  function automatic int cost_of(int length);
    return (length + 63) / 64;
  endfunction

  // RUN STATE
  int errors = 0;
  int notes_left = 40;
  real clk_core_period = 8.333;
  real rx_period [4] = '{10.0, 10.0, 10.0, 10.0};
  int credit_delay [4] = '{default: 0};        // extra rx_clk cycles on the transmitter's credit input
  bit functional_stopped = 0;                  // clk_core and the rx clocks held low
  bit scan_phase = 0;                          // scan_mode high, so the resets are bypassed
  bit idle_window = 0;                         // every lane sends idle characters and count sets alone
  int count_sets_sent [4] = '{default: 0};
  // While the transmitter sees its link low it repeats count sets with the count it held when the link fell,
  // this many IDLE characters apart; -1 sends idle characters and zero counts as usual.
  int held_count_gap [4] = '{default: -1};
  int serial_next = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("%t ERROR %s", $realtime, text);
    else if (errors == 31)
      $display("%t ERROR (further errors not printed)", $realtime);
  endfunction

  function automatic void note(string text);
    if (notes_left > 0)
      $display("%t %s", $realtime, text);
    notes_left--;
  endfunction

  // FRAMES AND LANE JOBS
  class frame;
    int          lane;
    int          serial;
    int          length;          // L, bytes between SOF and EOF as intended
    logic [7:0]  address;
    logic [7:0]  tag;
    injection_t  injection;
    int          position;        // where the injection lands, in bytes after SOF
    bit          forced;          // sent while the link is seen low, outcome open
    byte unsigned bytes[$];       // as sent, after any corruption
    byte unsigned payload[$];
    int          count;
    int          cost;
    int          outcome;         // FRAME_OK here stands for a good CRC, routed or not
    real         t_sof;
    real         t_eof;
    bit          started;
    bit          ended;
    bit          may_lost;
    bit          delivered;
    bit          dropped;
    bit          measured;
    logic [4:0]  mask;
    bit          mask_fixed;

    function new(int lane_index, int frame_length, logic [7:0] frame_address, injection_t kind = INJ_NONE, int where = 0);
      lane = lane_index;
      serial = serial_next++;
      length = frame_length;
      address = frame_address;
      tag = 8'(serial * 7 + lane_index * 61);
      injection = kind;
      position = where;
      case (kind)
        INJ_CRC, INJ_SHORT, INJ_BAD_COUNT:                                      outcome = CRC_ERR;
        INJ_ABORT:                                                              outcome = ABORTED;
        INJ_OVERSIZE:                                                           outcome = OVERSIZE;
        INJ_INVALID, INJ_DISPARITY, INJ_IDLE_INSIDE, INJ_COUNT_INSIDE, INJ_SOF_INSIDE: outcome = CODE_ERR;
        INJ_BAD_SOF:                                                            outcome = -1;
        default:                                                                outcome = FRAME_OK;
      endcase
    endfunction

    function int payload_bytes();
      return length - 6;
    endfunction

    function logic [31:0] header_word();
      return {tag, address, 2'b00, 2'(lane), 3'b000, 9'(payload_bytes())};
    endfunction

    function int word_count();
      return 1 + (payload_bytes() + 3) / 4;
    endfunction

    function logic [31:0] body_word(int index);
      logic [31:0] word;
      word = '0;
      for (int i = 0; i < 4; i++)
        if (4 * index + i < payload.size())
          word[8*i +: 8] = payload[4 * index + i];
      return word;
    endfunction

    function bit good_crc();
      return outcome == FRAME_OK;
    endfunction
  endclass

  typedef enum int {JOB_FRAME, JOB_GAP, JOB_LINE_ERR, JOB_WAIT_FULL, JOB_FORCED} job_kind_t;

  class lane_job;
    job_kind_t kind;
    frame      item;
    int        cycles;
    bit        disparity;

    function new(job_kind_t job_kind, frame job_frame = null, int job_cycles = 0);
      kind = job_kind;
      item = job_frame;
      cycles = job_cycles;
    endfunction
  endclass

  lane_job jobs [4][$];
  frame    pending [4][$];      // started frames of each lane whose fate is still open
  frame    history [4][$];      // every frame of the current measurement phase
  bit      lane_busy [4] = '{default: 0};
  bit      lane_link_seen [4] = '{default: 0};
  int      lane_available [4] = '{default: 0};
  int      credit_waits [4] = '{default: 0};      // symbol slots a ready frame waited for credits

  // EXPECTED COUNT E
  // Count sets are taken out of frame, after code_err and abort too, so E follows every well-formed set.
  int  expected_count [4] = '{default: 0};
  int  lost_expected [4] = '{default: 0};
  int  line_low [4] = '{default: 0};
  int  line_high [4] = '{default: 0};

  function automatic void count_reset(int lane);
    expected_count[lane] = 0;
  endfunction

  function automatic void trusted_count(int lane, int count, int cost);
    int difference;
    difference = (count - expected_count[lane]) & 31;
    if (difference != 0)
      lost_expected[lane]++;
    if (difference <= 16)
      expected_count[lane] = count;
    expected_count[lane] = (expected_count[lane] + cost) & 31;
  endfunction

  // ROUTING TABLE MODEL
  // An epoch is one live table. A lookup in [from, sure) of the next epoch may use either.
  class route_epoch;
    real  t_from;
    real  t_sure;
    byte  route [256];          // destination, or 4 for no route

    function new(real from_time, real sure_time);
      t_from = from_time;
      t_sure = sure_time;
      foreach (route[i])
        route[i] = 4;
    endfunction
  endclass

  route_epoch epochs [4][$];
  logic [15:0] table_half [4][2][256] = '{default: '{default: '{default: '0}}};
  bit   table_written [4][2][256] = '{default: '{default: '{default: 0}}};
  int   live_half [4] = '{default: 0};
  bit   table_valid [4] = '{default: 0};
  real  lookup_window = 400.0;  // ns from SOF within which the header is looked up

  function automatic void epoch_open(int part, real from_time, real sure_time);
    route_epoch epoch;
    epoch = new(from_time, sure_time);
    if (table_valid[part])
      for (int entry = 0; entry < 256; entry++)
        if (table_written[part][live_half[part]][entry] && table_half[part][live_half[part]][entry][15])
          epoch.route[entry] = byte'(table_half[part][live_half[part]][entry][1:0]);
    epochs[part].push_back(epoch);
  endfunction

  function automatic void table_reset(int part, bit both, real now);
    table_valid[part] = 0;
    if (both)
      live_half[part] = 0;
    epoch_open(part, now, now);
  endfunction

  // Bits 3:0 are destinations, bit 4 stands for no route. Epochs opened after the lookup window cannot
  // change the answer, so it is kept once the window has passed.
  function automatic logic [4:0] route_mask(frame item);
    logic [4:0] mask;
    real first;
    real last;
    int part;
    if (item.mask_fixed)
      return item.mask;
    part = item.lane;
    first = item.t_sof + 20.0;
    last = item.t_sof + lookup_window;
    mask = '0;
    for (int i = 0; i < epochs[part].size(); i++) begin
      real begins;
      real ends;
      begins = epochs[part][i].t_from;
      ends = (i + 1 < epochs[part].size()) ? epochs[part][i + 1].t_sure : 1.0e30;
      if (begins <= last && ends > first)
        mask[epochs[part][i].route[item.address]] = 1'b1;
    end
    if (mask == '0)
      mask[4] = 1'b1;
    if (item.started && $realtime > last) begin
      item.mask = mask;
      item.mask_fixed = 1;
    end
    return mask;
  endfunction

  function automatic bit must_deliver(frame item);
    logic [4:0] mask;
    if (!item.good_crc() || item.may_lost || item.dropped || item.forced || !item.started)
      return 0;
    mask = route_mask(item);
    return !mask[4];
  endfunction

  // RING MODEL
  logic [23:0] ring_base [4] = '{default: '0};
  logic [23:0] ring_size [4] = '{default: '0};
  logic [23:0] ring_head [4] = '{default: '0};
  bit          ring_enabled [4] = '{default: 0};
  logic [23:0] ring_pointer [4] = '{default: '0};
  bit          ring_pointer_known [4] = '{default: 0};
  real         ring_disabled_at [4] = '{default: 0.0};
  real         ring_head_moved_at [4] = '{default: 0.0};
  real         ring_enabled_at [4] = '{default: 0.0};
  real         ring_allowance [4][$];   // times of enable clears that may drop a frame
  bit          ring_allowance_counts [4][$];   // cleared by a write, so RING_DROPS counts the frame
  logic [23:0] ring_old_base [4] = '{default: '0};       // the ring before rst_cfg_n, for words already addressed
  logic [23:0] ring_old_size [4] = '{default: '0};
  real         ring_old_until [4] = '{default: 0.0};
  int          ring_drops [4] = '{default: 0};          // frames seen dropped since RING_DROPS was cleared
  logic [23:0] tail_offsets [4][$];     // ends of complete frames, and the head at enable
  real         tail_times [4][$];
  int          words_written [4] = '{default: 0};
  int          frames_written [4] = '{default: 0};
  bit          output_in_frame [4] = '{default: 0};     // a header is written and the frame's last word is not
  bit          ring_strict [4] = '{default: 0};         // every idle cycle counts as a fault
  int          idle_faults [4] = '{default: 0};
  int          ready_mode [4] = '{default: 0};          // 0 always, 1 random, 2 low, 3 low one cycle a period
  int          ready_percent [4] = '{50, 50, 50, 50};
  int          ready_period [4] = '{default: 8};
  bit          stall_window [4] = '{default: 0};        // ready cycles, words and idle ready cycles are counted
  int          window_ready [4] = '{default: 0};
  int          window_words [4] = '{default: 0};
  int          window_idle [4] = '{default: 0};
  real         link_fell_at [4] = '{default: 0.0};
  real         link_rose_at [4] = '{default: 0.0};
  real         commit_time = 400.0;      // ns from EOF by which a good frame is surely committed

  function automatic void ring_enable(int dest, bit enable, real now, bit by_write = 1);
    if (enable && !ring_enabled[dest]) begin
      ring_pointer[dest] = ring_head[dest];
      ring_pointer_known[dest] = 1;
      tail_offsets[dest].delete();
      tail_times[dest].delete();
      tail_offsets[dest].push_back(ring_head[dest]);
      tail_times[dest].push_back(now);
      ring_enabled_at[dest] = now;
    end
    if (!enable && ring_enabled[dest]) begin
      ring_disabled_at[dest] = now;
      ring_allowance[dest].push_back(now);
      ring_allowance_counts[dest].push_back(by_write);
    end
    ring_enabled[dest] = enable;
  endfunction

  // rst_core_n alone keeps base, size, head and drops, and sets the tail to the head.
  function automatic void ring_core_reset(real now);
    for (int dest = 0; dest < 4; dest++) begin
      ring_enable(dest, 0, now, 0);
      ring_pointer_known[dest] = 0;
      tail_offsets[dest].delete();
      tail_times[dest].delete();
      tail_offsets[dest].push_back(ring_head[dest]);
      tail_times[dest].push_back(now);
    end
  endfunction

  // rst_cfg_n clears every ring register. Words that already had an address may still go to the old ring.
  function automatic void ring_cfg_reset(real now);
    for (int dest = 0; dest < 4; dest++) begin
      ring_enable(dest, 0, now, 0);
      ring_old_base[dest] = ring_base[dest];
      ring_old_size[dest] = ring_size[dest];
      ring_old_until[dest] = now + 16.0 * clk_core_period;
      ring_base[dest] = '0;
      ring_size[dest] = '0;
      ring_head[dest] = '0;
      ring_drops[dest] = 0;
      tail_offsets[dest].delete();
      tail_times[dest].delete();
      tail_offsets[dest].push_back('0);
      tail_times[dest].push_back(now);
    end
  endfunction

  function automatic bit tail_valid(int dest, logic [23:0] value, real now);
    foreach (tail_offsets[dest][i])
      if (tail_offsets[dest][i] == value && tail_times[dest][i] <= now)
        return 1;
    return 0;
  endfunction

  // A frame that can go only to one output and never arrived there. A cleared enable may drop one frame that
  // started before it.
  function automatic void frame_missing(int dest, frame item, string what);
    if (!must_deliver(item))
      return;
    foreach (ring_allowance[dest][i])
      if (ring_allowance[dest][i] >= item.t_sof) begin
        if (ring_allowance_counts[dest][i])
          ring_drops[dest]++;
        ring_allowance[dest].delete(i);
        ring_allowance_counts[dest].delete(i);
        item.dropped = 1;
        return;
      end
    fail($sformatf("output %0d: %s (lane %0d, frame %0d, L=%0d)", dest, what, item.lane, item.serial, item.length));
  endfunction

  // A good frame to one destination that is surely committed and not yet started.
  function automatic bit frame_waiting(int dest, real now);
    for (int lane = 0; lane < 4; lane++)
      foreach (pending[lane][i]) begin
        frame item;
        item = pending[lane][i];
        if (item.ended && !item.delivered && now - item.t_eof > commit_time && must_deliver(item) &&
            route_mask(item) == 5'(1 << dest))
          return 1;
      end
    return 0;
  endfunction

  // Frames of a lane whose fate a reset made open.
  function automatic void lane_frames_open(int lane, real started_before);
    foreach (pending[lane][i])
      if (pending[lane][i].t_sof < started_before)
        pending[lane][i].may_lost = 1;
  endfunction

  // REGISTER WRITES SEEN BY THE SLAVE
  real swap_accepted_at = 0.0;
  bit  arbiter_round_robin [4] = '{default: 0};
  real arbiter_changed_at [4] = '{default: 0.0};

  function automatic void write_accepted(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, real now);
    int dest;
    if (strobe != 4'hF)
      return;
    if (address >= 13'h1000) begin
      int part;
      int entry;
      part = address[11:10];
      entry = address[9:2];
      table_half[part][1 - live_half[part]][entry] = data[15:0];
      table_written[part][1 - live_half[part]][entry] = 1;
      return;
    end
    if (address == REG_TBL_CMD) begin
      swap_accepted_at = now;
      return;
    end
    if (address == REG_CTRL) begin
      for (dest = 0; dest < 4; dest++) begin
        if (arbiter_round_robin[dest] != data[dest])
          arbiter_changed_at[dest] = now;
        arbiter_round_robin[dest] = data[dest];
      end
      return;
    end
    if (address >= 13'h100 && address < 13'h180) begin
      dest = (address - 13'h100) / 'h20;
      case ((address - 13'h100) % 'h20)
        RING_BASE: if (!ring_enabled[dest]) ring_base[dest] = data[23:0];
        RING_SIZE: if (!ring_enabled[dest]) ring_size[dest] = data[23:0];
        RING_HEAD: begin
          ring_head[dest] = data[23:0];
          ring_head_moved_at[dest] = now;
        end
        RING_CTRL: ring_enable(dest, data[0], now);
        RING_DROPS: ring_drops[dest] = 0;
        default: ;
      endcase
    end
  endfunction

  function automatic void write_answered(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, real now);
    if (strobe == 4'hF && address == REG_TBL_CMD)
      for (int part = 0; part < 4; part++)
        if (data[part]) begin
          live_half[part] = 1 - live_half[part];
          table_valid[part] = 1;
          epoch_open(part, swap_accepted_at, now);
        end
  endfunction

  // COUNTERS
  function automatic void expected_counters(int lane, output int low [8], output int high [8]);
    low = '{default: 0};
    high = '{default: 0};
    foreach (history[lane][i]) begin
      frame item;
      logic [4:0] mask;
      item = history[lane][i];
      if (!item.started || item.outcome < 0)
        continue;
      if (item.outcome != FRAME_OK) begin
        low[item.outcome]++;
        high[item.outcome]++;
        continue;
      end
      mask = route_mask(item);
      if (mask[4] && mask[3:0] != 0) begin
        high[FRAME_OK]++;
        high[NO_ROUTE]++;
      end else if (mask[4]) begin
        low[NO_ROUTE]++;
        high[NO_ROUTE]++;
      end else begin
        low[FRAME_OK]++;
        high[FRAME_OK]++;
      end
    end
    low[LOST] = lost_expected[lane];
    high[LOST] = lost_expected[lane];
    low[LINE_ERR] = line_low[lane];
    high[LINE_ERR] = line_high[lane];
  endfunction

  // SELF TEST OF THE CODE TABLES
  function automatic void codec_self_test();
    byte unsigned text [$];
    int seen [int];
    logic [9:0] symbol;
    bit rd;
    bit initial_rd;
    string digits;
    digits = "123456789";
    foreach (digits[i])
      text.push_back(digits[i]);
    if (crc16(text, text.size()) != 16'h29B1)
      fail("bench CRC-16 check value is wrong");
    for (int start = 0; start < 2; start++)
      for (int value = 0; value < 256; value++) begin
        rd = start[0];
        initial_rd = rd;
        symbol = encode(0, 8'(value), rd);
        if (ones(symbol) < 4 || ones(symbol) > 6 || (!initial_rd && ones(symbol) < 5) || (initial_rd && ones(symbol) > 5) ||
            (ones(symbol) != 5 && rd == initial_rd) || (ones(symbol) == 5 && rd != initial_rd))
          fail($sformatf("bench 8b/10b code of D%0d.%0d is unbalanced", value % 32, value / 32));
        if (seen.exists(symbol) && seen[symbol] != value)
          fail($sformatf("bench 8b/10b code of %h repeats that of %h", value, seen[symbol]));
        seen[symbol] = value;
      end
    rd = 0;
    if (encode(1, K28_5, rd) != 10'h17C || encode(1, K28_5, rd) != 10'h283)
      fail("bench K28.5 codes are wrong");
  endfunction

  // THROUGHPUT
  // Symbols of delivered frames, SOF and EOF included, times 8 bits, over each lane's span from its first
  // measured SOF to the SOF after its last measured frame.
  function automatic real lane_mbps();
    real total;
    total = 0.0;
    for (int lane = 0; lane < 4; lane++)
      total += lane_rate(lane);
    return total;
  endfunction

  function automatic real lane_rate(int lane);
    real total;
    total = 0.0;
    begin
      real first;
      real last;
      longint symbols;
      int count;
      first = -1.0;
      last = -1.0;
      symbols = 0;
      count = 0;
      foreach (history[lane][i]) begin
        frame item;
        item = history[lane][i];
        if (!item.started)
          continue;
        if (item.measured) begin
          if (first < 0.0)
            first = item.t_sof;
          if (item.delivered)
            symbols += item.length + 2;
          count++;
        end else if (first >= 0.0 && last < 0.0) begin
          last = item.t_sof;
        end
      end
      if (count > 0 && last > first)
        total = real'(symbols) * 8.0 * 1000.0 / (last - first);
    end
    return total;
  endfunction

endpackage
