// ============================================================================
// mtu_bank_secded_decode.sv
// Hamming SECDED check and correction for bank tag words
// ============================================================================

module mtu_bank_secded_decode #(
  parameter int DATA_BITS  = 22,
  parameter int CHECK_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS) + 1)
) (
  input  logic [DATA_BITS+CHECK_BITS:0]   code,
  output logic [DATA_BITS-1:0]            data,
  output logic                            single_error,
  output logic                            double_error
);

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

  logic [DATA_BITS-1:0]  stored;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity_error;

  assign stored = code[DATA_BITS-1:0];

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = check_mask(j);
    assign syndrome[j] = (^(stored & MASK)) ^ code[DATA_BITS+j];
  end

  assign parity_error = ^code;
  assign single_error = parity_error;
  assign double_error = !parity_error && (syndrome != '0);

  // Flip the data bit that the syndrome points at
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_correct
    localparam int POSITION = data_position(i);
    assign data[i] = stored[i] ^ (parity_error && (syndrome == CHECK_BITS'(POSITION)));
  end

endmodule
