// One 64-bit slice of a lane's tone table, on a 128x64 SRAM of which rows 0 to 63 are used.
module dmap_table_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_row,     // {page, chain, step}
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // valid the cycle after read
);

  logic [5:0] row;

  // The table writer never writes a table in a cycle that reads it.
  assign row = write ? write_row : read_row;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in ({1'b0, row}),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
