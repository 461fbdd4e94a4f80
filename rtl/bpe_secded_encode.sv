// ==============================================================================
// bpe_secded_encode.sv
// Extended Hamming encoder for one node word
// ==============================================================================

module bpe_secded_encode
  import bpe_pkg::*;
(
  input  logic [ECC_DATA_W-1:0] data,
  output logic [CODEWORD_W-1:0] codeword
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

  // Positions whose index has bit k set
  function automatic logic [CODEWORD_W-1:0] cover_mask(int k);
    for (int position = 0; position < CODEWORD_W; position++) begin
      cover_mask[position] = position[k];
    end
  endfunction

  logic [CODEWORD_W-1:0] placed;

  // Data bits at their positions
  always_comb begin
    placed = '0;
    for (int i = 0; i < ECC_DATA_W; i++) begin
      placed[data_position(i)] = data[i];
    end
  end

  // Check bits and overall parity
  always_comb begin
    codeword = placed;
    for (int k = 0; k < ECC_CHECK_W - 1; k++) begin
      codeword[1 << k] = ^(placed & cover_mask(k));
    end
    codeword[0] = ^codeword[CODEWORD_W-1:1];
  end

endmodule
