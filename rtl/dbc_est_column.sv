// Estimator snapshot store column

module dbc_est_column #(
  parameter int WIDTH = 22,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             shift,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] head
);

  logic gated_clk;
  logic [WIDTH-1:0] store [DEPTH];

  dbc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // Shift towards the head, new data at the tail
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      store[i] <= store[i + 1];
    end
    store[DEPTH - 1] <= data_in;
  end

  assign head = store[0];

endmodule
