// Symbol acceptance, start times and group sequence of the core.
module dmap_schedule (
  input  logic       clk,
  input  logic       core_reset,

  // BIN STREAM
  input  logic       bin_valid,
  input  logic       bin_sos,

  // INPUT BUFFER WRITES, ONE CYCLE AFTER THE BEAT
  output logic       beat_write,
  output logic       beat_page,
  output logic [4:0] beat_index,

  // INPUT BUFFER READS AND GROUPS
  output logic       edge_read,        // cycles T_k and T_k+1
  output logic       read_page,        // input page of the symbol in flight
  output logic       group_valid,
  output logic       group_chain,
  output logic [3:0] group_step,
  output logic       group_page,
  output logic [4:0] group_shift,

  // TABLE WRITER
  input  logic       ctrl_page,
  input  logic [4:0] ctrl_shift,
  output logic [1:0] table_busy,
  output logic       page_in_use,
  output logic       short_seen,
  output logic       stray_seen,
  output logic       overrun_seen
);

  localparam logic [4:0] SHIFT_RESET = 5'd12;
  localparam logic [5:0] SLOT_FIRST = 6'd62;
  localparam logic [5:0] SLOT_LAST = 6'd31;

  // The slot counts the cycles of the symbol in flight from T_k. Slots 62 and 63 read the
  // lower-edge words, and slot 2j+h is chain h, step j, so the low bits are the group.

  logic       symbol_open;
  logic       symbol_dropped;
  logic       open_page;
  logic [4:0] beat_count;
  logic [1:0] page_held;
  logic       waiting;
  logic       waiting_page;
  logic       running;
  logic [5:0] slot;
  logic [1:0] drain;

  // BEAT DECODE

  // The stream flags are decoded straight from the ports, so that a symbol whose 32nd beat
  // comes in cycle L_k can start in cycle L_k + 1.
  logic       sos_beat;
  logic       plain_beat;
  logic       short_beat;
  logic       stray_beat;
  logic [1:0] page_free;
  logic       take;
  logic       take_page;
  logic       overrun_beat;
  logic       close;
  logic       close_accepted;

  assign sos_beat = bin_valid & bin_sos;
  assign plain_beat = bin_valid & ~bin_sos;
  assign short_beat = sos_beat & symbol_open;
  assign stray_beat = plain_beat & ~symbol_open;

  // A symbol cut short gives its page back to the one that opens with the same beat.
  for (genvar page = 0; page < 2; page++) begin : gen_page_free
    assign page_free[page] = ~page_held[page] | (short_beat & ~symbol_dropped & (open_page == page));
  end

  assign take = sos_beat & (page_free != 2'b00);
  assign take_page = ~page_free[0];
  assign overrun_beat = sos_beat & (page_free == 2'b00);

  assign close = plain_beat & symbol_open & (beat_count == 5'd31);
  assign close_accepted = close & ~symbol_dropped;

  // START

  logic       release_page;
  logic       ready;
  logic       ready_page;
  logic       start;
  logic       symbol_start;

  assign release_page = running & (slot == SLOT_LAST);
  assign ready = waiting | close_accepted;
  assign ready_page = waiting ? waiting_page : open_page;
  assign start = ready & (~running | release_page);
  assign symbol_start = running & (slot == SLOT_FIRST);

  // ACCEPTANCE

  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbol_open <= 1'b0;
      symbol_dropped <= 1'b0;
      open_page <= 1'b0;
      beat_count <= 5'd0;
    end else if (sos_beat) begin
      symbol_open <= 1'b1;
      symbol_dropped <= ~take;
      open_page <= take_page;
      beat_count <= 5'd1;
    end else if (plain_beat & symbol_open) begin
      symbol_open <= ~close;
      beat_count <= beat_count + 5'd1;
    end
  end

  // A page returns when its symbol is cut short or after the symbol's last read.
  for (genvar page = 0; page < 2; page++) begin : gen_page_held
    logic returned;

    assign returned = (short_beat & ~symbol_dropped & (open_page == page)) | (release_page & (read_page == page));

    always_ff @(posedge clk) begin
      if (core_reset)
        page_held[page] <= 1'b0;
      else
        page_held[page] <= (take & (take_page == page)) | (page_held[page] & ~returned);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_write <= 1'b0;
      short_seen <= 1'b0;
      stray_seen <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      beat_write <= take | (plain_beat & symbol_open & ~symbol_dropped);
      short_seen <= short_beat;
      stray_seen <= stray_beat;
      overrun_seen <= overrun_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_page <= sos_beat ? take_page : open_page;
    beat_index <= sos_beat ? 5'd0 : beat_count;
  end

  // SYMBOL IN FLIGHT

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting <= 1'b0;
      waiting_page <= 1'b0;
      running <= 1'b0;
      slot <= 6'd0;
      read_page <= 1'b0;
      drain <= 2'b00;
    end else begin
      waiting <= ready & ~start;
      waiting_page <= ready_page;
      running <= start | (running & ~release_page);
      slot <= start ? SLOT_FIRST : slot + {5'd0, running};
      read_page <= start ? ready_page : read_page;
      drain <= {drain[0], release_page};
    end
  end

  // The CTRL values in force at T_k hold for the whole symbol.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_page <= 1'b0;
      group_shift <= SHIFT_RESET;
    end else if (symbol_start) begin
      group_page <= ctrl_page;
      group_shift <= ctrl_shift;
    end
  end

  // GROUPS

  assign edge_read = running & slot[5];
  assign group_valid = running & ~slot[5];
  assign group_chain = slot[0];
  assign group_step = slot[4:1];
  assign page_in_use = group_page;

  // Table 0 is read in slots 0 to 31 and tables 1 to 3 three cycles later. A bit is set while
  // a read falls in either of the next two cycles.
  assign table_busy[0] = running & (slot != SLOT_LAST);
  assign table_busy[1] = (group_valid & (slot != 6'd0)) | (drain != 2'b00);

endmodule
