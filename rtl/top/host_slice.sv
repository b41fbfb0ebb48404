module host_slice #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             pop;
  logic             out_free;
  logic             out_load;
  logic             spare_load;
  logic             out_clk;
  logic             spare_clk;

  // the sender keeps at most two words outstanding, so push never meets a full slice
  assign pop = out_valid && out_ready;
  assign out_free = !out_valid || pop;
  assign out_load = out_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !out_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= !out_free || spare_valid || push;
      spare_valid <= spare_load || (spare_valid && !out_free);
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : push_data;
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && spare_valid && !out_free));
    end
  end

endmodule
