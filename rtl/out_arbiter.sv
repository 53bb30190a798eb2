// Output arbiter: chooses the crosspoint whose frame goes next to one output and holds it for the frame.
module out_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] req,
  input  logic [3:0] last,
  input  logic       room,
  input  logic       ring_enable,
  input  logic       round_robin,
  output logic [3:0] gnt,
  output logic       take,
  output logic       take_last,
  output logic       active       // a request waits or the mode bit changes
);

  logic [3:0] owner;        // lane of the frame in progress, one-hot, zero between frames
  logic [1:0] next_lane;    // lane after the one granted last
  logic       mode;         // round robin when set

  // PRIORITY ORDER
  // The order depends on registers only and settles before the requests arrive.
  logic [1:0] first_lane;
  logic [3:0] ahead [4];    // ahead[i][j]: lane j goes before lane i

  assign first_lane = mode ? next_lane : 2'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[i][j] = (2'(j) - first_lane) < (2'(i) - first_lane);
      end
    end
  end

  // GRANT
  // The path from req to gnt crosses the partition edge twice in one cycle and must stay a few gates deep.
  logic       start;
  logic [3:0] blocked;

  assign start = ~|owner & room & ring_enable;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      blocked[i] = |(req & ahead[i]);
      gnt[i] = req[i] & ((owner[i] & room) | (start & ~blocked[i]));
    end
  end

  assign take = |gnt;
  assign take_last = |(gnt & last);

  // STATE
  logic [1:0] granted_lane;

  assign granted_lane = {gnt[3] | gnt[2], gnt[3] | gnt[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      next_lane <= '0;
      mode <= 1'b0;
    end else begin
      mode <= round_robin;
      if (take) begin
        owner <= take_last ? 4'd0 : gnt;
      end
      if (take && !(|owner)) begin
        next_lane <= granted_lane + 2'd1;
      end
    end
  end

  // CLOCK ENABLE
  // With no request there is no grant, and only the mode register can change
  assign active = !rst_n || (|req) || mode != round_robin;

  // ASSERTIONS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // checking starts at a random value where the state does, so the checks also wait for rst_n
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert ((gnt & (gnt - 4'd1)) == 4'd0)
        else $error("out_arbiter: grant is not one-hot");
      assert (owner == 4'd0 || gnt == 4'd0 || gnt == owner)
        else $error("out_arbiter: grant left the frame in progress");
      assert (owner == 4'd0 || (req & owner) != 4'd0)
        else $error("out_arbiter: request dropped before the last word of the frame");
      assert (!(|req && room && (|owner || ring_enable)) || take)
        else $error("out_arbiter: no grant while a frame waits and the output has room");
    end
  end

endmodule
