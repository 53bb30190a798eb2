// Output merge: takes the granted crosspoint's word and writes its source lane into the header.
module out_merge (
  input  logic            clk,
  input  logic            data_clk,
  input  logic            rst_n,
  input  logic            take,
  input  logic            take_last,
  input  logic [3:0]      xp_valid,
  input  logic [3:0][31:0] xp_data,
  output logic            out_valid,
  output logic            out_last,
  output logic [31:0]     out_data,
  output logic            active        // a word of the output is between its grant and the encoder
);

  // TAGS OF THE GRANT, TWO CYCLES TO THE PARTITION DATA
  logic [1:0] take_delay;
  logic [1:0] last_delay;
  logic       in_body;      // the next word is a body word

  // SELECT
  logic        arriving;
  logic [1:0]  lane;
  logic [31:0] word;

  assign arriving = |xp_valid;
  assign lane = {xp_valid[3] | xp_valid[2], xp_valid[3] | xp_valid[1]};

  always_comb begin
    word = '0;
    for (int n = 0; n < 4; n++) begin
      word = word | (xp_data[n] & {32{xp_valid[n]}});
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay <= '0;
      last_delay <= '0;
      in_body <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      take_delay <= {take_delay[0], take};
      last_delay <= {last_delay[0], take_last};
      out_valid <= arriving;
      out_last <= last_delay[1];
      if (arriving) begin
        in_body <= ~last_delay[1];
      end
    end
  end

  // CLOCK ENABLE
  // A grant comes only with a request, which the arbiter's enable covers, so take stays out of this
  // one and off the grant loop. Its word arrives as the delay line's last stage is set.
  assign active = !rst_n || take_delay != 2'd0 || last_delay != 2'd0 || arriving || out_valid || out_last;

  // MERGE REGISTER
  always_ff @(posedge data_clk) begin
    out_data <= {word[31:14], in_body ? word[13:12] : lane, word[11:0]};
  end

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
      assert ((xp_valid & (xp_valid - 4'd1)) == 4'd0)
        else $error("out_merge: two crosspoints drive one output in one cycle");
      assert (arriving == take_delay[1])
        else $error("out_merge: crosspoint word does not match a grant two cycles earlier");
    end
  end

endmodule
