module ring_node (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [31:0]       ring_out_data,
  input  logic [11:0][15:0] counters,
  output logic [3:0][2:0]   mode,
  output logic [3:0][6:0]   seed
);

  localparam logic [7:0] NODE_ADDRESS = 8'h42;

  logic        in_valid;
  logic [31:0] in_data;
  logic        node_valid;
  logic [31:0] node_data;
  logic        node_is_data;
  logic        node_pass;
  logic        command;
  logic        served;
  logic        mapped;
  logic        frame_served;
  logic        frame_write;
  logic        frame_mapped;
  logic [1:0]  frame_channel;
  logic [2:0]  frame_offset;
  logic        config_write;
  logic [15:0] read_value;
  logic [31:0] out_word;
  logic        node_clk;
  logic        out_clk;
  logic        config_clk;

  // input register, sampled in reset too
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // node register
  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= in_valid;
    end
  end

  // A run that was already running when the node left reset is passed on
  // unchanged until the input has been idle once, since the words that the
  // reset dropped hide its framing. The flag follows the word entering the
  // node register: set for a valid word sampled in reset, held through the
  // rest of its run, and cleared by an idle cycle, in reset or not.
  always_ff @(posedge clk) begin
    node_pass <= in_valid && (reset || node_pass);
  end

  clock_gate u_node_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_data <= in_data;
  end

  // a valid word followed by a valid word is a frame's command, and the word
  // after it is its data, except in a run that is passed on unchanged
  assign command = node_valid && !node_is_data && !node_pass && in_valid;
  assign served = command && node_data[15:8] == NODE_ADDRESS && !node_data[30];
  assign mapped = node_data[7:6] == 2'b00 && node_data[3:0] <= 4'd4;

  always_ff @(posedge clk) begin
    node_is_data <= command;
    frame_served <= served;
    frame_write <= node_data[31];
    frame_mapped <= mapped;
    frame_channel <= node_data[5:4];
    frame_offset <= node_data[2:0];
  end

  // mode and seed registers
  assign config_write = frame_served && frame_write && frame_mapped && frame_offset[2:1] == 2'b00;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      mode <= '0;
      seed <= {4{7'h7F}};
    end else if (frame_offset[0]) begin
      seed[frame_channel] <= node_data[6:0];
    end else begin
      mode[frame_channel] <= node_data[2:0];
    end
  end

  // read value
  always_comb begin
    case (frame_offset)
      3'd0: read_value = {13'd0, mode[frame_channel]};
      3'd1: read_value = {9'd0, seed[frame_channel]};
      3'd2: read_value = counters[3 * frame_channel];
      3'd3: read_value = counters[3 * frame_channel + 1];
      3'd4: read_value = counters[3 * frame_channel + 2];
      default: read_value = 16'd0;
    endcase

    if (!frame_mapped) begin
      read_value = 16'd0;
    end
  end

  always_comb begin
    out_word = node_data;
    if (served) begin
      out_word[30] = 1'b1;
      out_word[29] = !mapped;
    end

    if (frame_served && !frame_write) begin
      out_word = {16'd0, read_value};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_valid;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(node_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_word;
  end

endmodule
