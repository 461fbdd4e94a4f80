// ==============================================================================
// bpe_secded_syndrome.sv
// Extended Hamming syndrome of one node word
// ==============================================================================

module bpe_secded_syndrome
  import bpe_pkg::*;
(
  input  logic [CODEWORD_W-1:0] codeword,
  output logic [SYNDROME_W-1:0] syndrome
);

  // Positions whose index has bit k set
  function automatic logic [CODEWORD_W-1:0] cover_mask(int k);
    for (int position = 0; position < CODEWORD_W; position++) begin
      cover_mask[position] = position[k];
    end
  endfunction

  // Index of the flipped position, then overall parity
  always_comb begin
    for (int k = 0; k < SYNDROME_W - 1; k++) begin
      syndrome[k] = ^(codeword & cover_mask(k));
    end
    syndrome[SYNDROME_W-1] = ^codeword;
  end

endmodule
