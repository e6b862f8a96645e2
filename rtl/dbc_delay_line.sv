// Pipeline delay line

module dbc_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stages_q;

  always_ff @(posedge clk) begin
    stages_q[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      stages_q[i] <= stages_q[i-1];
    end
  end

  assign data_out = stages_q[DEPTH-1];

endmodule
