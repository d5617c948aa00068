module arith_tb;

  localparam int MULTIPLY_LATENCY = 3;
  localparam int ADD_LATENCY = 3;
  localparam int RECIPROCAL_LATENCY = 7;
  localparam int REPORT_LIMIT = 10;

  logic clk;

  initial clk = 1'b0;

  always #1 clk = !clk;

  // units under test
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [31:0] product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_subtract;
  logic [31:0] sum;
  logic [31:0] divisor;
  logic [31:0] quotient;

  fp_multiply multiply_unit (
    .clk       (clk),
    .operand_a (multiply_a),
    .operand_b (multiply_b),
    .product   (product)
  );

  fp_add add_unit (
    .clk       (clk),
    .operand_a (add_a),
    .operand_b (add_b),
    .subtract  (add_subtract),
    .sum       (sum)
  );

  reciprocal reciprocal_unit (
    .clk      (clk),
    .divisor  (divisor),
    .quotient (quotient)
  );

  // reciprocal procedure, for the sweep over every fraction
  function automatic logic [31:0] reciprocal_reference(input logic [31:0] value);
    longint unsigned significand;
    longint unsigned estimate;
    longint unsigned check;
    longint unsigned error;
    longint unsigned fraction;
    longint unsigned guard;
    longint unsigned sticky;
    int              biased;
    if (value[30:23] == 8'd255)
      return 32'h7fc0_0000;
    if (value[30:23] == 8'd0)
      return {value[31], 8'hff, 23'd0};
    significand = 64'h80_0000 | 64'(value[22:0]);
    estimate = ((((64'd1 << 18) / (64'd129 + 2 * 64'(value[22:17]))) + 1) >> 1) << 18;
    repeat (2) begin
      check = (significand * estimate) >> 23;
      error = (64'd1 << 29) - check;
      estimate = (estimate * error) >> 28;
    end
    if (estimate[27]) begin
      fraction = (estimate >> 4) & 64'h7f_ffff;
      guard = (estimate >> 3) & 1;
      sticky = 64'((estimate & 7) != 0);
      biased = 253 - int'(value[30:23]);
    end
    else begin
      fraction = (estimate >> 3) & 64'h7f_ffff;
      guard = (estimate >> 2) & 1;
      sticky = 64'((estimate & 3) != 0);
      biased = 252 - int'(value[30:23]);
    end
    if (guard != 0 && (sticky != 0 || fraction[0])) begin
      fraction = fraction + 1;
      if (fraction[23]) begin
        fraction = 0;
        biased = biased + 1;
      end
    end
    if (biased <= 0)
      return {value[31], 31'd0};
    return {value[31], biased[7:0], fraction[22:0]};
  endfunction

  // vector files, one operand set per line, fields left to right from bit 127 down
  typedef struct packed {
    logic        valid;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] expected;
  } check_t;

  logic [127:0] multiply_vectors [$];
  logic [127:0] add_vectors [$];
  logic [127:0] reciprocal_vectors [$];

  // splits a line into hex words, stopping at a comment
  function automatic int parse_words(input string line, output logic [31:0] words [4]);
    int    count;
    int    position;
    int    start;
    string token;
    count = 0;
    position = 0;
    words = '{default: '0};
    while (position < line.len()) begin
      while (position < line.len() && (line[position] == " " || line[position] == "\t" || line[position] == "\n" || line[position] == "\r"))
        position++;
      if (position >= line.len() || line[position] == "#" || line[position] == "/")
        break;
      start = position;
      while (position < line.len() && !(line[position] == " " || line[position] == "\t" || line[position] == "\n" || line[position] == "\r"))
        position++;
      token = line.substr(start, position - 1);
      if (count == 4)
        return 5;
      foreach (token[i])
        if (!((token[i] >= "0" && token[i] <= "9") || (token[i] >= "a" && token[i] <= "f") || (token[i] >= "A" && token[i] <= "F")))
          return -1;
      if ($sscanf(token, "%h", words[count]) != 1)
        return -1;
      count++;
    end
    return count;
  endfunction

  // the first record holds the record count in its first field
  task automatic read_vectors(input string path, input int fields, ref logic [127:0] rows [$]);
    int          file;
    int          line_number;
    int          count;
    int          expected_rows;
    string       line;
    logic [31:0] field [4];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    line_number = 0;
    expected_rows = -1;
    while ($fgets(line, file) != 0) begin
      line_number++;
      count = parse_words(line, field);
      if (count != 0) begin
        if (count != fields)
          $fatal(1, "%s:%0d: expected %0d hex fields, found %0d", path, line_number, fields, count);
        if (expected_rows < 0)
          expected_rows = int'(field[0]);
        else
          rows.push_back({field[0], field[1], field[2], field[3]});
      end
    end
    $fclose(file);
    if (rows.size() == 0 || rows.size() != expected_rows)
      $fatal(1, "%s: %0d records against a count of %0d", path, rows.size(), expected_rows);
  endtask

  // divisors of the sweep, every fraction once with exponents and signs spread over all values
  function automatic logic [31:0] sweep_divisor(input int step);
    logic [7:0] exponent;
    exponent = 8'(step * 37 + step / 1024);
    return {1'(step / 3), exponent, 23'(step)};
  endfunction

  // stimulus and checking
  string  directory;
  int     sweep_limit;
  int     total;
  int     multiply_count;
  int     add_count;
  int     reciprocal_count;
  int     multiply_errors;
  int     add_errors;
  int     reciprocal_errors;
  check_t multiply_pending [$];
  check_t add_pending [$];
  check_t reciprocal_pending [$];

  initial begin
    check_t entry;

    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    if (!$value$plusargs("sweep=%d", sweep_limit))
      sweep_limit = 0;

    read_vectors({directory, "/fp_multiply.hex"}, 3, multiply_vectors);
    read_vectors({directory, "/fp_add.hex"}, 4, add_vectors);
    read_vectors({directory, "/reciprocal.hex"}, 2, reciprocal_vectors);
    foreach (reciprocal_vectors[i])
      if (reciprocal_reference(reciprocal_vectors[i][127:96]) != reciprocal_vectors[i][95:64])
        $fatal(1, "reciprocal.hex record %0d disagrees with the procedure in this bench", i + 1);
    total = multiply_vectors.size();
    if (add_vectors.size() > total)
      total = add_vectors.size();
    if (reciprocal_vectors.size() + sweep_limit > total)
      total = reciprocal_vectors.size() + sweep_limit;

    multiply_count = 0;
    add_count = 0;
    reciprocal_count = 0;
    multiply_errors = 0;
    add_errors = 0;
    reciprocal_errors = 0;

    // Every cycle presents a new operand set and checks the output against the set
    // presented exactly LATENCY cycles earlier. Idle cycles carry random operands
    // whose results are not checked.
    for (int cycle = 0; cycle < total + RECIPROCAL_LATENCY + 1; cycle++) begin
      @(negedge clk);

      if (multiply_pending.size() == MULTIPLY_LATENCY) begin
        entry = multiply_pending.pop_front();
        if (entry.valid) begin
          multiply_count++;
          if (product != entry.expected) begin
            multiply_errors++;
            if (multiply_errors <= REPORT_LIMIT)
              $display("fp_multiply mismatch: %08h * %08h gave %08h, expected %08h", entry.first, entry.second, product, entry.expected);
          end
        end
      end
      if (add_pending.size() == ADD_LATENCY) begin
        entry = add_pending.pop_front();
        if (entry.valid) begin
          add_count++;
          if (sum != entry.expected) begin
            add_errors++;
            if (add_errors <= REPORT_LIMIT)
              $display("fp_add mismatch: %08h %s %08h gave %08h, expected %08h", entry.first, entry.third[0] ? "-" : "+", entry.second, sum, entry.expected);
          end
        end
      end
      if (reciprocal_pending.size() == RECIPROCAL_LATENCY) begin
        entry = reciprocal_pending.pop_front();
        if (entry.valid) begin
          reciprocal_count++;
          if (quotient != entry.expected) begin
            reciprocal_errors++;
            if (reciprocal_errors <= REPORT_LIMIT)
              $display("reciprocal mismatch: 1 / %08h gave %08h, expected %08h", entry.first, quotient, entry.expected);
          end
        end
      end

      if (cycle < multiply_vectors.size())
        entry = {1'b1, multiply_vectors[cycle][127:96], multiply_vectors[cycle][95:64], 32'd0, multiply_vectors[cycle][63:32]};
      else
        entry = {1'b0, $urandom, $urandom, 32'd0, 32'd0};
      multiply_a = entry.first;
      multiply_b = entry.second;
      multiply_pending.push_back(entry);

      if (cycle < add_vectors.size())
        entry = {1'b1, add_vectors[cycle][127:96], add_vectors[cycle][95:64], add_vectors[cycle][63:32], add_vectors[cycle][31:0]};
      else
        entry = {1'b0, $urandom, $urandom, 31'd0, 1'($urandom), 32'd0};
      add_a = entry.first;
      add_b = entry.second;
      add_subtract = entry.third[0];
      add_pending.push_back(entry);

      if (cycle < reciprocal_vectors.size())
        entry = {1'b1, reciprocal_vectors[cycle][127:96], 64'd0, reciprocal_vectors[cycle][95:64]};
      else if (cycle < reciprocal_vectors.size() + sweep_limit) begin
        entry.valid = 1'b1;
        entry.first = sweep_divisor(cycle - reciprocal_vectors.size());
        entry.second = 32'd0;
        entry.third = 32'd0;
        entry.expected = reciprocal_reference(entry.first);
      end
      else
        entry = {1'b0, $urandom, 96'd0};
      divisor = entry.first;
      reciprocal_pending.push_back(entry);
    end

    $display("fp_multiply: %0d checked, %0d mismatches", multiply_count, multiply_errors);
    $display("fp_add: %0d checked, %0d mismatches", add_count, add_errors);
    $display("reciprocal: %0d checked, %0d mismatches", reciprocal_count, reciprocal_errors);
    if (multiply_count != multiply_vectors.size() || add_count != add_vectors.size()
        || reciprocal_count != reciprocal_vectors.size() + sweep_limit)
      $fatal(1, "not every vector was checked");
    if (multiply_errors + add_errors + reciprocal_errors != 0)
      $fatal(1, "%0d mismatches", multiply_errors + add_errors + reciprocal_errors);
    $display("%0d passed, 0 failed", multiply_count + add_count + reciprocal_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
