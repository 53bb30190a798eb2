`timescale 1ns/1ps

module mem_port
  import rtr_tb_pkg::*;
#(
  parameter int DEST = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        mem_valid,
  input  logic [23:0] mem_addr,
  input  logic [38:0] mem_data,
  output logic        mem_ready
);

  // The port is sampled at the falling edge, where the outputs of the rising edge have settled, and ready is
  // driven there for the next rising edge.
  logic        held_valid = '0;
  logic [23:0] held_addr = '0;
  logic [38:0] held_data = '0;
  bit          held_fire = 0;
  int          reset_cycles = 0;
  int          ready_run = 0;
  int          room_run = 0;
  int          enabled_run = 0;
  bit          in_frame = 0;
  frame        current;
  int          word_index = 0;
  int          words_left = 0;
  real         header_at = 0.0;
  int          last_lane = -1;
  int          idle_reported = 0;
  int          stall_phase = 0;

  initial
    mem_ready = 1'b0;

  function automatic bit ring_has_room();
    logic [23:0] full_offset;
    if (ring_size[DEST] == 0)
      return 0;
    full_offset = (ring_head[DEST] == 0) ? ring_size[DEST] - 1 : ring_head[DEST] - 1;
    return !ring_pointer_known[DEST] || ring_pointer[DEST] != full_offset;
  endfunction

  // FRAME MATCHING
  function automatic void remove_pending(frame item);
    foreach (pending[item.lane][i])
      if (pending[item.lane][i] == item) begin
        pending[item.lane].delete(i);
        return;
      end
  endfunction

  function automatic void check_arbitration(int lane, real now);
    real decided;
    // The grant is only dated from the port while nothing held the output back.
    decided = now - 8.0 * clk_core_period;
    if (last_lane < 0 || arbiter_changed_at[DEST] > decided - 200.0 || ready_run < 300 || room_run < 300)
      return;
    for (int step = 1; step < 4; step++) begin
      int other;
      other = arbiter_round_robin[DEST] ? (last_lane + step) % 4 : step - 1;
      if (other == lane)
        break;
      if (!arbiter_round_robin[DEST] && other >= lane)
        break;
      foreach (pending[other][i]) begin
        frame item;
        item = pending[other][i];
        if (item.ended && !item.delivered && decided - item.t_eof > commit_time && must_deliver(item) &&
            route_mask(item) == 5'(1 << DEST)) begin
          fail($sformatf("output %0d: lane %0d was granted after lane %0d while lane %0d waited (%s)", DEST, lane,
                         last_lane, other, arbiter_round_robin[DEST] ? "round robin" : "fixed priority"));
          return;
        end
      end
    end
  endfunction

  function automatic void take_header(logic [31:0] word, real now);
    int lane;
    int size;
    frame found;
    lane = word[13:12];
    size = word[8:0];
    if (word[11:9] != 0 || word[15:14] != 0 || size > 506)
      fail($sformatf("output %0d: header word %h has a bad field", DEST, word));
    found = null;
    foreach (pending[lane][i]) begin
      frame item;
      item = pending[lane][i];
      if (!item.delivered && item.good_crc() && item.address == word[23:16] && item.tag == word[31:24] &&
          item.payload_bytes() == size && route_mask(item)[DEST]) begin
        found = item;
        break;
      end
    end
    if (found == null) begin
      fail($sformatf("output %0d: header word %h matches no frame sent on lane %0d", DEST, word, lane));
      in_frame = 1;
      current = null;
      words_left = (size + 3) / 4;
      header_at = now;
      return;
    end

    // Earlier frames of the lane that could only go here are lost
    begin
      frame kept [$];
      while (pending[lane].size() > 0 && pending[lane][0] != found) begin
        frame item;
        item = pending[lane].pop_front();
        if (route_mask(item) == 5'(1 << DEST))
          frame_missing(DEST, item, "frame missing before a later frame of its lane");
        else
          kept.push_back(item);
      end
      for (int i = kept.size() - 1; i >= 0; i--)
        pending[lane].push_front(kept[i]);
    end

    check_arbitration(lane, now);
    last_lane = lane;
    in_frame = 1;
    current = found;
    word_index = 0;
    words_left = found.word_count() - 1;
    header_at = now;
    if (words_left == 0)
      complete(now);
  endfunction

  function automatic void complete(real now);
    in_frame = 0;
    if (current == null)
      return;
    current.delivered = 1;
    remove_pending(current);
    frames_written[DEST]++;
    tail_offsets[DEST].push_back(ring_pointer[DEST]);
    tail_times[DEST].push_back(now);
    if (tail_offsets[DEST].size() > 512) begin
      void'(tail_offsets[DEST].pop_front());
      void'(tail_times[DEST].pop_front());
    end
    if (current.t_sof < link_fell_at[current.lane] && link_rose_at[current.lane] > link_fell_at[current.lane] &&
        now > link_rose_at[current.lane] + 8.0 * clk_core_period && ready_mode[DEST] == 0)
      fail($sformatf("output %0d: frame %0d of lane %0d ended after the lane's link rose again", DEST, current.serial,
                     current.lane));
    current = null;
  endfunction

  function automatic void take_word(logic [23:0] address, logic [38:0] data, real now);
    logic [23:0] offset;
    logic [23:0] full_offset;

    words_written[DEST]++;
    if (data[38:32] != check_bits(data[31:0]))
      fail($sformatf("output %0d: check bits %b of word %h, expected %b", DEST, data[38:32], data[31:0],
                     check_bits(data[31:0])));

    // Ring
    if (!ring_enabled[DEST] && now - ring_disabled_at[DEST] > 16.0 * clk_core_period)
      fail($sformatf("output %0d: word written at %h while the ring is disabled", DEST, address));
    if (now < ring_old_until[DEST] && address >= ring_old_base[DEST] && address - ring_old_base[DEST] < ring_old_size[DEST])
      return;
    if (ring_size[DEST] == 0 || address < ring_base[DEST] || address - ring_base[DEST] >= ring_size[DEST]) begin
      fail($sformatf("output %0d: word written at %h, outside the ring [%h, %h)", DEST, address, ring_base[DEST],
                     ring_base[DEST] + ring_size[DEST]));
      offset = '0;
    end else begin
      offset = address - ring_base[DEST];
    end
    if (ring_pointer_known[DEST] && offset != ring_pointer[DEST])
      fail($sformatf("output %0d: word written at offset %h, the write pointer is %h", DEST, offset, ring_pointer[DEST]));
    full_offset = (ring_head[DEST] == 0) ? ring_size[DEST] - 1 : ring_head[DEST] - 1;
    if (ring_size[DEST] != 0 && offset == full_offset)
      fail($sformatf("output %0d: word written at offset %h, RING_HEAD - 1, so the ring overflowed", DEST, offset));
    ring_pointer[DEST] = (ring_size[DEST] == 0) ? '0 : 24'((offset + 1) % ring_size[DEST]);
    ring_pointer_known[DEST] = 1;

    // Frame, where a ring enabled again starts with a header
    if (in_frame && header_at < ring_enabled_at[DEST]) begin
      if (current != null) begin
        frame_missing(DEST, current, "frame cut short");
        remove_pending(current);
      end
      in_frame = 0;
      current = null;
    end
    if (!in_frame) begin
      take_header(data[31:0], now);
      return;
    end
    if (current != null && data[31:0] != current.body_word(word_index)) begin
      fail($sformatf("output %0d: word %0d of frame %0d from lane %0d is %h, expected %h", DEST, word_index + 1,
                     current.serial, current.lane, data[31:0], current.body_word(word_index)));
      current.delivered = 1;
    end
    word_index++;
    words_left--;
    if (words_left == 0)
      complete(now);
  endfunction

  // PORT
  always @(negedge clk_core) begin
    bit ready;
    bit fire;
    real edge_time;
    logic valid_before;

    if (!rst_core_n) begin
      reset_cycles++;
      last_lane = 3;
    end else begin
      reset_cycles = 0;
    end

    if (held_valid && !held_fire && rst_core_n && reset_cycles == 0 &&
        (!mem_valid || mem_addr != held_addr || mem_data != held_data))
      fail($sformatf("output %0d: valid, address or data changed while ready was low", DEST));
    if (reset_cycles > 1 && mem_valid)
      fail($sformatf("output %0d: mem%0d_valid is high while rst_core_n is asserted", DEST, DEST));

    stall_phase = (stall_phase + 1) % ready_period[DEST];
    case (ready_mode[DEST])
      0:       ready = 1;
      1:       ready = $urandom_range(0, 99) < ready_percent[DEST];
      3:       ready = stall_phase != 0;
      default: ready = 0;
    endcase
    valid_before = mem_valid;
    mem_ready = ready;
    #0.1;
    if (mem_valid !== valid_before && rst_core_n)
      fail($sformatf("output %0d: mem%0d_valid follows ready in the same cycle", DEST, DEST));

    fire = mem_valid && ready && rst_core_n;
    ready_run = ready ? ready_run + 1 : 0;
    room_run = ring_has_room() ? room_run + 1 : 0;
    enabled_run = (ring_enabled[DEST] && rst_core_n) ? enabled_run + 1 : 0;
    edge_time = $realtime - 0.1 + clk_core_period / 2.0;

    if (!mem_valid && ready_run > 8 && room_run > 16 && enabled_run > 8 &&
        now_after_enable() && ((in_frame && header_at > ring_enabled_at[DEST]) || frame_waiting(DEST, $realtime))) begin
      idle_faults[DEST]++;
      if (ring_strict[DEST] && idle_reported < 5) begin
        idle_reported++;
        fail($sformatf("output %0d: idle cycle while %s", DEST, in_frame ? "a frame is in progress" : "a committed frame waits"));
      end
    end

    if (stall_window[DEST] && rst_core_n) begin
      window_ready[DEST] += int'(ready);
      window_words[DEST] += int'(fire);
      window_idle[DEST] += int'(ready && !mem_valid);
    end

    held_valid = mem_valid;
    held_addr = mem_addr;
    held_data = mem_data;
    held_fire = fire;
    if (fire)
      take_word(mem_addr, mem_data, edge_time);
    output_in_frame[DEST] = in_frame;
  end

  function automatic bit now_after_enable();
    return $realtime - ring_enabled_at[DEST] > 16.0 * clk_core_period;
  endfunction

endmodule
