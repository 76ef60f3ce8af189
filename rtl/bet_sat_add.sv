module bet_sat_add #(
  parameter integer WIDTH = 20,
  parameter integer ADDEND_WIDTH = 14
) (
  input  wire  [WIDTH-1:0]        total,
  input  wire  [ADDEND_WIDTH-1:0] addend,
  output logic [WIDTH-1:0]        result
);

  localparam integer LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;
  logic             overflow;

  // bit terms; above the addend only the total propagates
  for (genvar i = 0; i < WIDTH; i++) begin : terms
    if (i < ADDEND_WIDTH) begin : both
      assign bit_generate[i] = total[i] & addend[i];
      assign bit_propagate[i] = total[i] ^ addend[i];
    end else begin : upper
      assign bit_generate[i] = 1'b0;
      assign bit_propagate[i] = total[i];
    end
  end

  // Kogge-Stone prefix tree
  assign group_generate[0] = bit_generate;
  assign group_propagate[0] = bit_propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam integer SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i >= SPAN) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : through
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // the carry out of the top bit is the whole word's group generate, so the
  // saturation needs no wider sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign overflow = group_generate[LEVELS][WIDTH-1];
  assign result = (bit_propagate ^ carry) | {WIDTH{overflow}};

endmodule
