// Smallest of a few unsigned values, with every pair compared side by side so that one compare level is spent.
module dmap_lane_minimum #(
  parameter int WIDTH = 23,
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]            minimum
);

  // PAIRWISE COMPARES
  logic [COUNT-1:0][COUNT-1:0] not_above;    // [i][j]: values[i] <= values[j], for i < j

  for (genvar i = 0; i < COUNT; i++) begin : gen_row
    for (genvar j = 0; j < COUNT; j++) begin : gen_column
      if (i < j) begin : gen_compare
        assign not_above[i][j] = values[i] <= values[j];
      end
      else begin : gen_unused
        assign not_above[i][j] = 1'b0;
      end
    end
  end

  // ONE-HOT PICK
  // Ties go to the lower index, so exactly one value is picked.
  logic [COUNT-1:0] pick;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i)
          pick[i] = pick[i] && !not_above[j][i];
        else if (j > i)
          pick[i] = pick[i] && not_above[i][j];
      end
    end
  end

  always_comb begin
    minimum = '0;
    for (int i = 0; i < COUNT; i++) begin
      minimum = minimum | ({WIDTH{pick[i]}} & values[i]);
    end
  end

endmodule
