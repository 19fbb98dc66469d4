// One w-plane bank: even and odd word memories, address register, aligner and output register.
module dgr_plane_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [4:0]   access_row,
  input  logic [5:0]   access_column,
  input  logic [255:0] write_data,
  output logic [255:0] bank_row
);

  logic         address_valid;
  logic         address_write;
  logic [4:0]   address_row;
  logic [5:0]   address_column;
  logic         address_clock;
  logic         read_valid;
  logic [3:0]   word_shift;
  logic [1:0]   sample_shift;
  logic         read_enable;
  logic         read_clock;
  logic         output_clock;
  logic [2:0]   word;                    // first word, -1..3
  logic         low_needed;
  logic         high_needed;
  logic         even_enable;
  logic         odd_enable;
  logic [5:0]   even_address;
  logic [5:0]   odd_address;
  logic [255:0] even_word;
  logic [255:0] odd_word;
  logic [255:0] aligned_row;

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_write <= 1'b0;
    end else begin
      address_valid <= access_valid;
      address_write <= access_write;
    end
  end

  dgr_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_row    <= access_row;
    address_column <= access_column;
  end

  // WORD SELECT

  // A row reads word a, and word a+1 unless it starts on a word boundary. A write names one word.
  assign word        = address_column[5:3];
  assign low_needed  = address_write | ~address_column[5];
  assign high_needed = ~address_write & (address_column[2:0] != 3'd0) & (word != 3'd3);

  assign even_enable  = address_valid & (word[0] ? high_needed : low_needed);
  assign odd_enable   = address_valid & (word[0] ? low_needed : high_needed);
  assign even_address = {address_row, word[1] ^ word[0]};
  assign odd_address  = {address_row, word[1]};

  // MEMORIES
  dgr_sram_plane u_even (
    .clk          (clk),
    .chip_enable  (even_enable),
    .write_enable (address_write),
    .address      (even_address),
    .write_data   (write_data),
    .read_data    (even_word)
  );

  dgr_sram_plane u_odd (
    .clk          (clk),
    .chip_enable  (odd_enable),
    .write_enable (address_write),
    .address      (odd_address),
    .write_data   (write_data),
    .read_data    (odd_word)
  );

  // READ STAGE
  assign read_enable = address_valid & ~address_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;
  end

  dgr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    word_shift   <= 4'b1 << address_column[3:2];
    sample_shift <= address_column[1:0];
  end

  dgr_aligner u_aligner (
    .even_word    (even_word),
    .odd_word     (odd_word),
    .word_shift   (word_shift),
    .sample_shift (sample_shift),
    .row          (aligned_row)
  );

  // OUTPUT REGISTER
  dgr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    bank_row <= aligned_row;
  end

endmodule
