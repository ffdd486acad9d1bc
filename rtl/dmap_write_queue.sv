// Four-entry asynchronous queue carrying register and table writes from hclk to clk.
module dmap_write_queue (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_fabric,    // rst_n as seen on hclk
  input  logic        queue_push,
  input  logic [75:0] queue_push_entry,
  output logic        queue_full,           // no room after this cycle's push
  output logic        queue_empty,          // nothing left after this cycle's push

  // CORE SIDE
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fabric_reset_core,    // hresetn as seen on clk
  output logic        queue_valid,
  output logic [75:0] queue_entry,
  input  logic        queue_pop,

  // TEST
  input  logic        scan_en
);

  // POINTER CODES

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary[2] = gray[2];
    gray_to_binary[1] = gray[2] ^ gray[1];
    gray_to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // FABRIC SIDE

  logic [2:0]  write_gray;
  logic [2:0]  write_binary;
  logic [2:0]  write_next;     // Gray
  logic [2:0]  read_sync;      // Gray
  logic [1:0]  reset_age;      // hresetn seen low at the last one and two edges
  logic        write_clear;
  logic        push_accept;
  logic [75:0] entries [4];
  logic [2:0]  read_gray;      // core side

  // Pushes stop as soon as hresetn falls.
  assign push_accept = queue_push & hresetn;

  always_ff @(posedge hclk) begin
    reset_age[0] <= ~hresetn;
    reset_age[1] <= ~hresetn & reset_age[0];
  end

  // The write pointer clears at the third hclk edge of hresetn, once the core's copy of the
  // reset has stopped reads, so the core never sees the pointer jump.
  assign write_clear = (~hresetn & reset_age[1]) | core_reset_fabric;

  assign write_binary = gray_to_binary(write_gray);

  always_comb begin
    if (write_clear)
      write_next = 3'b000;
    else if (push_accept)
      write_next = binary_to_gray(write_binary + 3'd1);
    else
      write_next = write_gray;
  end

  always_ff @(posedge hclk) begin
    write_gray <= write_next;
  end

  dmap_sync #(
    .WIDTH (3)
  ) u_sync_read_pointer (
    .clk      (hclk),
    .data_in  (read_gray),
    .data_out (read_sync)
  );

  assign queue_full = write_next == {~read_sync[2:1], read_sync[0]};
  assign queue_empty = write_next == read_sync;

  // ENTRY WORDS

  for (genvar index = 0; index < 4; index++) begin : gen_entry
    logic        write_enable;
    logic        entry_clk;
    logic [75:0] word;

    assign write_enable = push_accept & (write_binary[1:0] == index);

    dmap_clock_gate u_gate_entry (
      .clk       (hclk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= queue_push_entry;
    end

    assign entries[index] = word;
  end

  // CORE SIDE

  logic [2:0] read_binary;
  logic [2:0] write_sync;      // Gray
  logic       read_reset;

  dmap_sync #(
    .WIDTH (3)
  ) u_sync_write_pointer (
    .clk      (clk),
    .data_in  (write_gray),
    .data_out (write_sync)
  );

  assign read_reset = core_reset | fabric_reset_core;
  assign read_binary = gray_to_binary(read_gray);

  always_ff @(posedge clk) begin
    if (read_reset)
      read_gray <= 3'b000;
    else if (queue_pop)
      read_gray <= binary_to_gray(read_binary + 3'd1);
  end

  // Valid stays low in either reset, because the write pointer seen here clears only later.
  assign queue_valid = ~read_reset & (read_gray != write_sync);
  assign queue_entry = entries[read_binary[1:0]];

endmodule
