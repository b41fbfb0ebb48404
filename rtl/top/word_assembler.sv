module word_assembler #(
  parameter int RS_PARALLEL = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     write_turn,
  input  logic                     beat_valid,
  input  logic [8*RS_PARALLEL-1:0] beat_data,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic                     beat_fail,
  input  logic                     release_slot,
  output logic                     write_enable,
  output logic [6:0]               write_address,
  output logic [63:0]              write_data,
  output logic                     codeword_ready,
  output logic [1:0]               head_slot,
  output logic                     head_first,
  output logic                     head_last,
  output logic                     head_fail,
  output logic                     head_lost,
  output logic                     drop
);

  localparam int BEAT_BITS = 8 * RS_PARALLEL;
  localparam int HOLD_BITS = 64 - BEAT_BITS;
  localparam int BEATS_PER_WORD = 8 / RS_PARALLEL;
  localparam int POSITION_BITS = $clog2(BEATS_PER_WORD);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(BEATS_PER_WORD - 1);
  localparam logic [4:0] LAST_WORD = 5'd25;

  logic [POSITION_BITS-1:0] position;
  logic [4:0]               word_index;
  logic                     codeword_start;
  logic                     word_end;
  logic                     full;
  logic                     allocate;
  logic                     storing;
  logic                     word_load;
  logic                     word_valid;
  logic                     word_last;
  logic [HOLD_BITS-1:0]     hold;
  logic [63:0]              assembled;
  logic                     codeword_end;
  logic [1:0]               fill_slot;
  logic [2:0]               taken;
  logic [2:0]               complete;
  logic                     first_pending;
  logic                     lost_pending;
  logic [3:0]               slot_first;
  logic [3:0]               slot_last;
  logic [3:0]               slot_fail;
  logic [3:0]               slot_lost;
  logic                     hold_clk;
  logic                     word_clk;

  assign codeword_start = beat_valid && position == '0 && word_index == '0;
  assign word_end = beat_valid && position == LAST_POSITION;
  assign full = taken == 3'd4;
  assign allocate = codeword_start && !full;
  assign drop = codeword_start && full;
  assign word_load = word_end && storing;
  assign codeword_end = word_load && word_index == LAST_WORD;
  assign write_enable = word_valid && write_turn;

  // beat position in the codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      word_index <= '0;
    end else if (beat_valid) begin
      position <= position + 1'b1;
      if (position == LAST_POSITION) begin
        word_index <= (word_index == LAST_WORD) ? 5'd0 : word_index + 5'd1;
      end
    end
  end

  // codeword accepted or dropped at its first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      storing <= 1'b0;
    end else if (codeword_start) begin
      storing <= !full;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      lost_pending <= 1'b0;
    end else if (allocate) begin
      first_pending <= 1'b0;
      lost_pending <= 1'b0;
    end else if (drop) begin
      first_pending <= first_pending || beat_first;
      lost_pending <= 1'b1;
    end
  end

  // word assembly
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(beat_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  assign assembled = {beat_data, hold};

  always_ff @(posedge hold_clk) begin
    hold <= assembled[63:BEAT_BITS];
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= assembled;
    write_address <= {fill_slot, word_index};
    word_last <= word_index == LAST_WORD;
  end

  // a word waits at most one cycle for its write turn
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load || (word_valid && !write_turn);
    end
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 2'd0;
      head_slot <= 2'd0;
      taken <= 3'd0;
      complete <= 3'd0;
    end else begin
      if (codeword_end) begin
        fill_slot <= fill_slot + 2'd1;
      end

      if (release_slot) begin
        head_slot <= head_slot + 2'd1;
      end

      taken <= taken + {2'b00, allocate} - {2'b00, release_slot};
      complete <= complete + {2'b00, write_enable && word_last} - {2'b00, release_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_first[fill_slot] <= beat_first || first_pending;
      slot_last[fill_slot] <= beat_last;
      slot_lost[fill_slot] <= lost_pending;
    end

    if (codeword_end) begin
      slot_fail[fill_slot] <= beat_fail;
    end
  end

  assign codeword_ready = complete != 3'd0;
  assign head_first = slot_first[head_slot];
  assign head_last = slot_last[head_slot];
  assign head_fail = slot_fail[head_slot];
  assign head_lost = slot_lost[head_slot];

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(word_load && word_valid && !write_turn));
    end
  end

endmodule
