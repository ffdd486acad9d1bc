module dmap_table_ram (clk, read, write, row, write_data, read_data);
  input clk;
  input read;
  input write;
  input [5:0] row;
  input [255:0] write_data;
  output [255:0] read_data;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
