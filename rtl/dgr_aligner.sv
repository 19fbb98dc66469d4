// Rotates the even and odd plane words of a bank into one support row.
module dgr_aligner (
  input  logic [255:0] even_word,
  input  logic [255:0] odd_word,
  input  logic [3:0]   word_shift,       // one-hot, shift by 0, 4, 8 or 12 samples
  input  logic [1:0]   sample_shift,     // shift by 0 to 3 samples
  output logic [255:0] row
);

  // Sample j of the row is sample (first column + j) mod 16 of the even and odd words side by side.
  // Samples outside the patch are zeroed later, at the tile select.
  logic [15:0][31:0] window;
  logic [10:0][31:0] coarse;
  logic [8:0][31:0]  fine;

  for (genvar k = 0; k < 8; k++) begin : word_sample
    assign window[k]   = even_word[32*k +: 32];
    assign window[k+8] = odd_word[32*k +: 32];
  end

  // COARSE SHIFT
  for (genvar k = 0; k < 11; k++) begin : coarse_sample
    assign coarse[k] = (window[k] & {32{word_shift[0]}})
                     | (window[(k + 4) % 16] & {32{word_shift[1]}})
                     | (window[(k + 8) % 16] & {32{word_shift[2]}})
                     | (window[(k + 12) % 16] & {32{word_shift[3]}});
  end

  // FINE SHIFT
  for (genvar k = 0; k < 9; k++) begin : fine_sample
    assign fine[k] = sample_shift[1] ? coarse[k+2] : coarse[k];
  end

  for (genvar j = 0; j < 8; j++) begin : row_sample
    assign row[32*j +: 32] = sample_shift[0] ? fine[j+1] : fine[j];
  end

endmodule
