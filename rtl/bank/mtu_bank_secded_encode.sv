// ============================================================================
// mtu_bank_secded_encode.sv
// Hamming SECDED encoder for bank tag words
// ============================================================================

// Code layout: {overall parity, check[CHECK_BITS-1:0], data}. An all-zero
// word is a valid code word, so the sweep clears entries by writing zeros.
module mtu_bank_secded_encode #(
  parameter int DATA_BITS  = 22,
  parameter int CHECK_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS) + 1)
) (
  input  logic [DATA_BITS-1:0]            data,
  output logic [DATA_BITS+CHECK_BITS:0]   code
);

  // Hamming position of data bit index (positions that are not powers of two)
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int candidate = 3; candidate < 4 * DATA_BITS + 8; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count = count + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [DATA_BITS-1:0] check_mask(input int check);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  logic [CHECK_BITS-1:0] check;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign code = {(^data) ^ (^check), check, data};

endmodule
