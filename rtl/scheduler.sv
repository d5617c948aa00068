module scheduler
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [26:0] head_slots,
  input  logic [3:0]  head_hold,
  input  logic        credit_culled,
  input  logic        credit_freed,
  output logic        issue,
  output logic [3:0]  frame_phase,
  output logic [3:0]  issue_hold,
  output logic        read_valid,
  output logic [8:0]  read_slot,
  output logic [1:0]  read_banks_next,
  output logic        reads_done,
  output logic        triangles_busy
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam logic [3:0] LAST_PHASE = 4'(INTERVAL - 1);
  localparam logic [6:0] ENTRIES = 7'd64;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_phase <= '0;
    end else if (frame_phase == LAST_PHASE) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 4'd1;
    end
  end

  // plane buffer credits
  logic [6:0] credits;
  logic [6:0] credits_next;
  logic       credit_free;

  assign credits_next = credits - 7'(issue) + 7'(credit_culled) + 7'(credit_freed);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ENTRIES;
      credit_free <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_free <= credits_next != 7'd0;
    end
  end

  // A credit is out from a triangle's issue until it is culled or its last
  // beat is read from the plane buffer. Credits never exceed ENTRIES (64),
  // so bit 6 alone tells that all are home.
  assign triangles_busy = !credits[6];

  // issue
  assign issue = frame_phase == 4'd0 && head_valid && credit_free;
  assign issue_hold = head_hold;

  // slot reads at offsets 0, 1 and 2
  logic       second_read;
  logic       third_read;
  logic [8:0] second_slot;
  logic [8:0] third_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_read <= 1'b0;
      third_read <= 1'b0;
    end else begin
      second_read <= issue;
      third_read <= second_read;
    end
  end

  logic slot_clk;

  clock_gate u_clock_gate_slot (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    second_slot <= head_slots[17:9];
    third_slot <= head_slots[26:18];
  end

  assign read_valid = issue || second_read || third_read;
  assign read_slot = issue ? head_slots[8:0] : second_read ? second_slot : third_slot;
  assign reads_done = third_read;

  // banks that may be read in the next cycle, both in frame phase 0 because
  // the first slot of an issue is not known a cycle ahead
  always_comb begin
    read_banks_next = '0;
    if (frame_phase == LAST_PHASE) begin
      read_banks_next = 2'b11;
    end
    if (issue) begin
      read_banks_next[head_slots[9]] = 1'b1;
    end
    if (second_read) begin
      read_banks_next[third_slot[0]] = 1'b1;
    end
  end

endmodule
