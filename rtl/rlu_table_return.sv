// Table read-back join along the spine

module rlu_table_return
  import rlu_pkg::*;
(
  input  logic                    clk,

  // Read-back from the slices
  input  logic [SLICES-1:0]       tab_rvalid,
  input  logic [SLICES-1:0][63:0] tab_rdata,

  // Joined read-back toward the table controller
  output logic [SLICES-1:0]       return_valid,
  output logic [63:0]             return_data
);

  // The slices stand in two rows of three along the spine, slice k in column k mod 3 counted from the west. Each
  // column's words join the word from the columns east of it and are registered there, so that one word crosses
  // each cut of the spine. A flat join of all six words took three words through the spine's centre, where global
  // routing ran out of tracks.
  localparam int COLUMNS = 3;

  logic [COLUMNS-1:0][63:0]       column_word;
  logic [COLUMNS-1:1][63:0]       stage_word;

  // Select each column's valid words
  always_comb begin
    column_word = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      column_word[slice % COLUMNS] = column_word[slice % COLUMNS] | ({64{tab_rvalid[slice]}} & tab_rdata[slice]);
    end
  end

  // Join the columns from the east end, one register a column
  always_ff @(posedge clk) begin
    stage_word[COLUMNS-1] <= column_word[COLUMNS-1];
    for (int column = 1; column < COLUMNS - 1; column++) begin
      stage_word[column] <= column_word[column] | stage_word[column + 1];
    end
  end

  assign return_data = column_word[0] | stage_word[1];

  // Delay each slice's valid by the registers that its word passes
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_valid
    localparam int DELAY = slice % COLUMNS;

    logic [DELAY:0] valid_line;

    assign valid_line[0] = tab_rvalid[slice];

    if (DELAY > 0) begin : g_delay
      always_ff @(posedge clk) begin
        valid_line[DELAY:1] <= valid_line[DELAY-1:0];
      end
    end

    assign return_valid[slice] = valid_line[DELAY];
  end

endmodule
