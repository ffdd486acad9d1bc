// Reorder buffer bank on one two-clock 32x46 register file, both ports on the core clock.
module dmap_buffer_ram #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  localparam int MACRO_WIDTH = 46;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_WIDTH-1:0] macro_read_data;    // bits above WIDTH stay unused
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({{(MACRO_WIDTH - WIDTH){1'b0}}, write_data}),
    .wmask_in  ({MACRO_WIDTH{1'b1}})
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
