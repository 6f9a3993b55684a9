// Known SRAM contents of the four-state check, shared by the testbench and both inside views.
package tmc_xcheck_pkg;

  localparam int LOOKUP_WORDS = 256;
  localparam int WEIGHT_WORDS = 128;
  localparam int OUTPUT_COLUMN = 8;

  // LOOKUP WORDS
  // Windows of 150 in phi and 140 in eta, wider than half the track spacing of the
  // events, so that one stub can fall in the windows of two tracks.
  function automatic logic [31:0] lookup_word(input int station, input int side, input int index);
    logic signed [11:0] phi_expected;
    logic signed [7:0]  eta_expected;
    logic signed [7:0]  bend_expected;
    logic [3:0]         bend_shift;
    if (side == 0) begin
      phi_expected  = 12'((index % 7) - 3);
      eta_expected  = 8'((index % 5) - 2);
      bend_expected = 8'(((3 * index + station) % 32) - 16);
      bend_shift    = 4'((index + station) % 4);
      return {phi_expected, eta_expected, bend_expected, bend_shift};
    end
    return {8'd150, 8'd140, 8'd216, 8'd232};
  endfunction

  // WEIGHT WORDS
  function automatic logic [63:0] weight_word(input int column, input int row);
    logic [63:0] word;
    word = '0;
    if (column == OUTPUT_COLUMN) begin
      for (int j = 0; j < 8; j++)
        word[8*j +: 8] = 8'(((13 * j + 5 * row) % 41) - 20);
    end else begin
      for (int i = 0; i < 6; i++)
        word[8*i +: 8] = 8'(((3 * i + 5 * column + row) % 15) - 7);
      word[59:48] = 12'(((7 * row + 11 * column) % 61) - 30);
      word[63:60] = 4'((row + column) % 16);
    end
    return word;
  endfunction

endpackage
