// ==============================================================================
// bpe_secded_decode.sv
// Single-bit correction from a codeword and its syndrome
// ==============================================================================

module bpe_secded_decode
  import bpe_pkg::*;
(
  input  logic [CODEWORD_W-1:0] codeword,
  input  logic [SYNDROME_W-1:0] syndrome,
  output logic [ECC_DATA_W-1:0] data,
  output logic                  single,
  output logic                  uncorrectable
);

  // Codeword position of data bit index
  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < CODEWORD_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  logic [SYNDROME_W-2:0] index;

  assign index         = syndrome[SYNDROME_W-2:0];
  assign single        = syndrome[SYNDROME_W-1] & (index < (SYNDROME_W-1)'(CODEWORD_W));
  assign uncorrectable = (syndrome != '0) & !single;

  // An index that matches a data position is always below the codeword
  // width, so the flip needs only the parity bit and not the range check.
  always_comb begin
    for (int i = 0; i < ECC_DATA_W; i++) begin
      data[i] = codeword[data_position(i)]
              ^ (syndrome[SYNDROME_W-1] & (index == (SYNDROME_W-1)'(data_position(i))));
    end
  end

endmodule
