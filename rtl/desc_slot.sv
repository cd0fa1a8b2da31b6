module desc_slot #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GATES = (WIDTH + 63) / 64;

  logic             load;
  logic             in_reset;
  logic [GATES-1:0] data_clk;

  // the slot refills in the cycle in which its descriptor is taken
  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
      in_reset <= 1'b0;
    end
  end

  // every gate stays open in reset, so that its flops also clear in a simulation whose reset
  // starts low without an edge
  for (genvar g = 0; g < GATES; g++) begin : g_data
    localparam int LOW = g * WIDTH / GATES;
    localparam int HIGH = (g + 1) * WIDTH / GATES - 1;

    clock_gate u_gate (
      .clk(clk),
      .enable(in_valid || in_reset),
      .scan_en(scan_en),
      .gated_clk(data_clk[g])
    );

    always_ff @(posedge data_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        out_data[HIGH:LOW] <= '0;
      end else if (load) begin
        out_data[HIGH:LOW] <= in_data[HIGH:LOW];
      end
    end
  end

endmodule
