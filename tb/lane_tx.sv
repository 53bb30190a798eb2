`timescale 1ns/1ps

module lane_tx
  import rtr_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [4:0]  rx_credit,
  input  logic        rx_link,
  output logic [19:0] rx_sym
);

  localparam int COUNT_INTERVAL = 40;   // characters between count sets in idle
  localparam int SOF_MARK = 1 << 11;
  localparam int END_MARK = 1 << 12;
  localparam int CORRUPT_INVALID = 1 << 9;
  localparam int CORRUPT_DISPARITY = 2 << 9;

  // CREDIT AND LINK SYNCHRONIZER
  logic [4:0] credit_line [$];
  logic [4:0] credit_meta = '0;
  logic [4:0] credit_sync = '0;
  logic       link_meta = '0;
  logic       link_sync = '0;

  initial begin
    credit_meta = '0;
    credit_sync = '0;
    link_meta = 1'b0;
    link_sync = 1'b0;
    rx_sym = '0;
  end

  always @(posedge rx_clk) begin
    credit_line.push_back(rx_credit);
    while (credit_line.size() > credit_delay[LANE] + 1)
      void'(credit_line.pop_front());
    credit_meta <= credit_line[0];
    credit_sync <= credit_meta;
    link_meta <= rx_link;
    link_sync <= link_meta;
  end

  // TRANSMITTER STATE
  int unsigned queue [$];               // characters still to send: value, control, corruption, marks
  frame        current;
  int          spent = 0;
  int          returned = 0;
  logic [4:0]  credit_last = '0;
  bit          link_up = 0;
  bit          rd = 0;
  int          since_count = 0;
  int          gap_left = -1;
  int          plain_idles = 0;
  logic [4:0]  held_count = '0;
  int          held_idles = 0;

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic int available();
    return 16 - spent + returned;
  endfunction

  function automatic int unsigned data_char(logic [7:0] value);
    return {24'd0, value};
  endfunction

  function automatic int unsigned control_char(logic [7:0] value);
    return 32'h100 | value;
  endfunction

  // FRAME BUILD
  function automatic void start_frame(frame item, real now);
    int length;
    int unsigned characters [$];
    logic [15:0] crc;
    logic [7:0] count_byte;

    length = item.length;
    item.cost = item.forced ? 0 : cost_of(length);
    item.count = item.forced ? 0 : (spent & 31);
    spent += item.cost;
    item.bytes.delete();
    item.payload.delete();

    // Header, payload and CRC
    item.bytes.push_back(item.address);
    item.bytes.push_back(8'(item.count));
    item.bytes.push_back(item.tag);
    item.bytes.push_back(8'($urandom));
    for (int i = 0; i < length - 6; i++) begin
      logic [7:0] value;
      value = (i == 0) ? 8'(item.serial) : (i == 1) ? 8'(item.serial >> 8) : 8'($urandom);
      item.bytes.push_back(value);
      item.payload.push_back(value);
    end
    while (item.bytes.size() > length - 2 && item.bytes.size() > 0)
      void'(item.bytes.pop_back());
    if (length >= 2) begin
      crc = crc16(item.bytes, item.bytes.size());
      item.bytes.push_back(crc[15:8]);
      item.bytes.push_back(crc[7:0]);
    end
    while (item.bytes.size() < length)
      item.bytes.push_back(8'($urandom));

    // Corruption after the CRC
    if (item.injection == INJ_CRC)
      item.bytes[(length > 6) ? 4 + item.position % (length - 6) : length - 1] ^= 8'h04;
    if (item.injection == INJ_BAD_COUNT)
      item.bytes[1] ^= 8'h10;

    // Characters
    characters.push_back(control_char(K27_7) | SOF_MARK | (item.injection == INJ_BAD_SOF ? CORRUPT_INVALID : 0));
    for (int i = 0; i < length; i++) begin
      if (i == item.position && item.injection == INJ_ABORT) begin
        characters.push_back(control_char(K30_7) | END_MARK);
        break;
      end
      if (i == item.position && item.injection == INJ_SOF_INSIDE) begin
        int last;
        last = characters.size() - 1;
        characters[last] = characters[last] | END_MARK;
        break;
      end
      if (i == item.position && item.injection == INJ_IDLE_INSIDE)
        characters.push_back(control_char(K28_5));
      if (i == item.position && item.injection == INJ_COUNT_INSIDE) begin
        count_byte = 8'(spent & 31);
        characters.push_back(control_char(K28_1));
        characters.push_back(data_char(count_byte));
        characters.push_back(data_char(~count_byte));
      end
      if (i == item.position && item.injection == INJ_INVALID)
        characters.push_back(data_char(item.bytes[i]) | CORRUPT_INVALID);
      else if (i == item.position && item.injection == INJ_DISPARITY)
        characters.push_back(data_char(item.bytes[i]) | CORRUPT_DISPARITY);
      else
        characters.push_back(data_char(item.bytes[i]));
    end
    if (!(item.injection inside {INJ_ABORT, INJ_SOF_INSIDE}) || item.position >= length)
      characters.push_back(control_char(K29_7) | END_MARK);

    // Expected count and counters
    if (!item.forced && link_up && item.good_crc())
      trusted_count(LANE, item.count, item.cost);
    if (item.injection == INJ_BAD_SOF && !item.forced) begin
      line_low[LANE]++;
      line_high[LANE]++;
    end

    // A forced frame is followed by plain idles before the next count set, so the core sees the lane quiet
    // right after the frame's commit
    if (item.forced)
      plain_idles = 8;
    if (!rx_rst_n || !rst_core_n)
      item.may_lost = 1;
    item.started = 1;
    current = item;
    if (item.good_crc())
      pending[LANE].push_back(item);
    history[LANE].push_back(item);
    foreach (characters[i])
      queue.push_back(characters[i]);
  endfunction

  // PLANNING
  function automatic void push_idle();
    logic [7:0] count_byte;
    if (!link_up && held_count_gap[LANE] >= 0) begin
      if (held_idles > 0) begin
        queue.push_back(control_char(K28_5));
        held_idles--;
      end else begin
        count_byte = 8'(held_count);
        queue.push_back(control_char(K28_1));
        queue.push_back(data_char(count_byte));
        queue.push_back(data_char(~count_byte));
        held_idles = held_count_gap[LANE];
        count_sets_sent[LANE]++;
      end
      return;
    end
    if (since_count >= COUNT_INTERVAL && plain_idles == 0) begin
      count_byte = link_up ? 8'(spent & 31) : 8'h00;
      queue.push_back(control_char(K28_1));
      queue.push_back(data_char(count_byte));
      queue.push_back(data_char(~count_byte));
      since_count = 0;
      count_sets_sent[LANE]++;
      if (link_up)
        trusted_count(LANE, count_byte, 0);
    end else begin
      queue.push_back(control_char(K28_5));
      if (plain_idles > 0)
        plain_idles--;
    end
  endfunction

  function automatic void plan(real now);
    lane_job job;
    while (queue.size() == 0) begin
      if (jobs[LANE].size() == 0) begin
        push_idle();
        return;
      end
      job = jobs[LANE][0];
      case (job.kind)
        JOB_FRAME: begin
          if (link_up && available() >= cost_of(job.item.length)) begin
            void'(jobs[LANE].pop_front());
            start_frame(job.item, now);
          end else begin
            if (link_up)
              credit_waits[LANE]++;
            push_idle();
          end
        end
        JOB_FORCED: begin
          void'(jobs[LANE].pop_front());
          job.item.forced = 1;
          start_frame(job.item, now);
        end
        JOB_GAP: begin
          if (gap_left < 0)
            gap_left = 2 * job.cycles;
          if (gap_left == 0) begin
            gap_left = -1;
            void'(jobs[LANE].pop_front());
          end else begin
            gap_left--;
            push_idle();
          end
        end
        JOB_LINE_ERR: begin
          void'(jobs[LANE].pop_front());
          queue.push_back(control_char(K28_5) | (job.disparity ? CORRUPT_DISPARITY : CORRUPT_INVALID));
          if (link_up) begin
            line_low[LANE]++;
            line_high[LANE]++;
          end
        end
        JOB_WAIT_FULL: begin
          if (link_up && returned == spent) begin
            void'(jobs[LANE].pop_front());
          end else begin
            push_idle();
          end
        end
        default: void'(jobs[LANE].pop_front());
      endcase
    end
  endfunction

  function automatic logic [9:0] next_symbol(real now);
    int unsigned character;
    logic [9:0] symbol;
    bit unchanged;
    if (current == null && jobs[LANE].size() > 0 && jobs[LANE][0].kind == JOB_FORCED)
      queue.delete();
    if (queue.size() == 0)
      plan(now);
    character = queue.pop_front();
    since_count++;
    if ((character & SOF_MARK) != 0 && current != null)
      current.t_sof = now;
    if ((character & END_MARK) != 0 && current != null) begin
      current.t_eof = now;
      current.ended = 1;
      current = null;
    end
    case (character & (3 << 9))
      CORRUPT_INVALID:   symbol = invalid_symbol(rd);
      CORRUPT_DISPARITY: begin
        unchanged = rd;
        symbol = ((character & 32'h100) != 0) ? encode(1, K28_5, unchanged) ^ 10'h3FF : disparity_symbol(rd);
      end
      default:           symbol = encode((character & 32'h100) != 0, character[7:0], rd);
    endcase
    return symbol;
  endfunction

  // LINK AND CREDITS, THEN TWO SYMBOLS
  always @(negedge rx_clk) begin
    logic [4:0] binary;
    logic [9:0] first;
    logic [9:0] second;
    real half;
    int step;

    binary = gray_to_binary(credit_sync);
    if (link_sync && !link_up) begin
      link_up = 1;
      spent = 0;
      returned = 0;
      credit_last = binary;
      count_reset(LANE);
      if (binary != 0 && credit_delay[LANE] == 0)
        fail($sformatf("lane %0d: rx_credit is %0d, not zero, when the link rises", LANE, binary));
    end else if (!link_sync && link_up) begin
      link_up = 0;
      held_count = 5'(spent);
      held_idles = 0;
      spent = 0;
      returned = 0;
      queue.delete();
      if (current != null) begin
        queue.push_back(control_char(K30_7) | END_MARK);
        current.may_lost = 1;
      end
    end
    if (link_up) begin
      step = int'((binary - credit_last) & 5'h1F);
      if (step > 2)
        fail($sformatf("lane %0d: rx_credit moved by %0d between two transmitter samples", LANE, step));
      returned += step;
      credit_last = binary;
      if (returned > spent)
        fail($sformatf("lane %0d: the transmitter holds %0d credits, over 16", LANE, available()));
    end
    lane_link_seen[LANE] = link_up;
    lane_busy[LANE] = current != null;
    lane_available[LANE] = available();

    half = rx_period[LANE] / 2.0;
    first = next_symbol($realtime);
    second = next_symbol($realtime + half);
    rx_sym <= {second, first};
  end

  // LINK RISE AFTER A RESET
  // The link rises no earlier than LINK_RISE_EDGES clk_core edges after the later release of rst_core_n and
  // rx_rst_n: the lane reset's synchronizer, the flush synchronizer, the 8 settle cycles and the link register.
  // The specification fixes only the 8 cycles, so this is the design's own bound.
  localparam int LINK_RISE_EDGES = 13;
  int  edges_since_release = -1;
  real released_at = 0.0;

  // A netlist starts from a random state, and its resets step from X at time 0: that is no release
  always @(posedge rst_core_n or posedge rx_rst_n)
    if (rst_core_n && rx_rst_n && $realtime > 0.0) begin
      edges_since_release = 0;
      released_at = $realtime;
    end

  always @(negedge rst_core_n or negedge rx_rst_n)
    edges_since_release = -1;

  always @(posedge clk_core)
    if (edges_since_release >= 0 && $realtime > released_at)
      edges_since_release++;

  // CORE-SIDE CHECKS OF LINK AND CREDIT
  logic [4:0] credit_seen = '0;
  logic       link_seen = '0;
  int         since_step = 0;
  int         link_low_cycles = 0;
  int         core_reset_cycles = 0;
  int         lane_reset_cycles = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (!rx_rst_n)
      lane_reset_cycles++;
    else
      lane_reset_cycles = 0;
    since_step++;

    if (rx_link && (core_reset_cycles > 2 || lane_reset_cycles > 3) && !scan_phase)
      fail($sformatf("lane %0d: rx_link is high while a reset behind the lane is asserted", LANE));
    if (!rx_link && link_seen && rst_core_n && rx_rst_n && core_reset_cycles == 0 && lane_reset_cycles == 0)
      fail($sformatf("lane %0d: rx_link fell with no reset asserted", LANE));
    if (!rx_link && link_seen)
      link_fell_at[LANE] = $realtime;
    if (rx_link && !link_seen) begin
      link_rose_at[LANE] = $realtime;
      if (edges_since_release >= 0 && !scan_phase) begin
        if (edges_since_release < LINK_RISE_EDGES)
          fail($sformatf("lane %0d: rx_link rose %0d clk_core edges after the reset's release, before %0d", LANE,
                         edges_since_release, LINK_RISE_EDGES));
      end
    end
    if (!rx_link)
      link_low_cycles++;
    else
      link_low_cycles = 0;
    if (link_low_cycles > 2 && rx_credit != 0)
      fail($sformatf("lane %0d: rx_credit is not cleared while the link is low", LANE));

    if (rx_link && link_seen && rx_credit != credit_seen) begin
      if (gray_to_binary(rx_credit) != 5'(gray_to_binary(credit_seen) + 1))
        fail($sformatf("lane %0d: rx_credit stepped from %b to %b, not to the next Gray code", LANE, credit_seen, rx_credit));
      if (since_step < 4)
        fail($sformatf("lane %0d: rx_credit stepped %0d cycles after the last step", LANE, since_step));
      since_step = 0;
    end
    credit_seen = rx_credit;
    link_seen = rx_link;
  end

endmodule
