// SEC-DED encoder of one output: (39,32) Hamming code with overall parity, registered.
module secded_enc (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_last,
  output logic [38:0] out_code,
  output logic        active
);

  // CODE TABLE
  // Data bit j takes the j-th position from 3 to 38 that is not a power of two.
  function automatic logic [5:0] position(input int index);
    int count;
    logic [5:0] result;
    count = 0;
    result = '0;
    for (int p = 3; p <= 38; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          result = 6'(p);
        end
        count++;
      end
    end
    return result;
  endfunction

  // Mask of check bit i in bits 32*i+31 to 32*i
  function automatic logic [191:0] check_masks();
    logic [191:0] masks;
    logic [5:0] place;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      place = position(j);
      for (int i = 0; i < 6; i++) begin
        masks[32 * i + j] = place[i];
      end
    end
    return masks;
  endfunction

  // Bit 38 covers the data bits once and the check bits once more, so a data
  // bit counts only where its position has an even number of ones.
  function automatic logic [31:0] parity_mask();
    logic [31:0] mask;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      mask[j] = ~^position(j);
    end
    return mask;
  endfunction

  localparam logic [191:0] CHECK_MASK = check_masks();
  localparam logic [31:0] PARITY_MASK = parity_mask();

  // CHECK BITS
  logic [5:0] check;
  logic       parity;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(in_data & CHECK_MASK[32 * i +: 32]);
    end
    parity = ^(in_data & PARITY_MASK);
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_last <= in_last;
    end
  end

  assign active = !rst_n || in_valid || in_last || out_valid || out_last;

  // The code register is read only while out_valid is set and loads on every edge of the gated clock
  always_ff @(posedge data_clk) begin
    out_code <= {parity, check, in_data};
  end

endmodule
