module operand_crossbar
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic                                                      clk,
  input  logic                                                      scan_en,
  input  logic [interval(MULTIPLIERS)-1:0]                          phase,
  input  logic                                                      pipeline_active,
  input  logic [STORE_SOURCE+store_count(MULTIPLIERS)-1:0][31:0]    source,
  output logic [MULTIPLIERS-1:0][31:0]                              multiply_a,
  output logic [MULTIPLIERS-1:0][31:0]                              multiply_b,
  output logic [adder_count(MULTIPLIERS)-1:0][31:0]                 add_a,
  output logic [adder_count(MULTIPLIERS)-1:0][31:0]                 add_b,
  output logic [adder_count(MULTIPLIERS)-1:0]                       subtract
);

  localparam int ADDERS = adder_count(MULTIPLIERS);
  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int UNITS = MULTIPLIERS + ADDERS;

  // phases in which a port takes a given source
  function automatic logic [MAX_INTERVAL-1:0] select_phases(input int port, input int choice);
    logic [MAX_INTERVAL-1:0] phases;
    phases = '0;
    for (int index = 0; index < INTERVAL; index++) begin
      phases[index] = port_select(MULTIPLIERS, port, index) == choice;
    end
    return phases;
  endfunction

  // phases in which a unit takes an operand on either side
  function automatic logic [MAX_INTERVAL-1:0] used_phases(input int port);
    logic [MAX_INTERVAL-1:0] phases;
    phases = '0;
    for (int index = 0; index < INTERVAL; index++) begin
      phases[index] = port_select(MULTIPLIERS, port, index) >= 0 || port_select(MULTIPLIERS, port + 1, index) >= 0;
    end
    return phases;
  endfunction

  function automatic logic [MAX_INTERVAL-1:0] subtract_phases(input int adder);
    logic [MAX_INTERVAL-1:0] phases;
    phases = '0;
    for (int index = 0; index < INTERVAL; index++) begin
      phases[index] = add_subtract(MULTIPLIERS, adder, index) != 0;
    end
    return phases;
  endfunction

  // phase of the next cycle
  logic [INTERVAL-1:0] next_phase;

  assign next_phase = {phase[INTERVAL-2:0], phase[INTERVAL-1]};

  // operand registers
  logic [UNITS-1:0][1:0][31:0] operand;

  for (genvar unit = 0; unit < UNITS; unit++) begin : unit_port
    localparam int FIRST_PORT = unit < MULTIPLIERS ? 2 * unit : 2 * (MAX_MULTIPLIERS + unit - MULTIPLIERS);
    localparam logic [MAX_INTERVAL-1:0] USED = used_phases(FIRST_PORT);

    // a unit with no operand in a phase keeps its operand registers, because
    // the schedule reads nothing that the unit computes from them
    logic enable;
    logic operand_clk;

    if (USED[INTERVAL-1:0] == '1) begin : every_phase
      assign enable = pipeline_active;
    end else begin : some_phases
      assign enable = pipeline_active & |(phase & USED[INTERVAL-1:0]);
    end

    clock_gate u_clock_gate_operand (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(operand_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : side_port
      localparam int PORT = FIRST_PORT + side;
      localparam int CHOICES = port_source_count(MULTIPLIERS, PORT);

      if (CHOICES == 0) begin : idle
        assign operand[unit][side] = '0;
      end else begin : used
        logic [CHOICES-1:0]        select;
        logic [CHOICES-1:0][31:0]  masked;
        logic [31:0]               chosen;
        logic [31:0]               value;

        for (genvar choice = 0; choice < CHOICES; choice++) begin : input_choice
          localparam logic [MAX_INTERVAL-1:0] PHASES = select_phases(PORT, choice);

          always_ff @(posedge clk) begin
            select[choice] <= |(next_phase & PHASES[INTERVAL-1:0]);
          end

          assign masked[choice] = {32{select[choice]}} & source[port_source(MULTIPLIERS, PORT, choice)];
        end

        always_comb begin
          chosen = '0;
          for (int choice = 0; choice < CHOICES; choice++) begin
            chosen = chosen | masked[choice];
          end
        end

        always_ff @(posedge operand_clk) begin
          value <= chosen;
        end

        assign operand[unit][side] = value;
      end
    end
  end

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : multiply_port
    assign multiply_a[unit] = operand[unit][0];
    assign multiply_b[unit] = operand[unit][1];
  end

  // subtract travels with the operand registers, one cycle behind the selects
  for (genvar unit = 0; unit < ADDERS; unit++) begin : add_port
    localparam logic [MAX_INTERVAL-1:0] PHASES = subtract_phases(unit);

    assign add_a[unit] = operand[MULTIPLIERS + unit][0];
    assign add_b[unit] = operand[MULTIPLIERS + unit][1];

    always_ff @(posedge clk) begin
      subtract[unit] <= |(phase & PHASES[INTERVAL-1:0]);
    end
  end

endmodule
