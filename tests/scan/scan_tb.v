`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 16;
  localparam MAX_SHIFTS = 4096;
  localparam EXTRA = 128;

  reg               clk = 1'b0;
  reg               rst_n = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift mode, scan_clk at 10 ns
  always #5 clk = ~clk;

  // every other input floats, since scan_en selects SI in every flop
  mmu dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // chain table from scan_chains.py: chain, expected length, traced length, inversions (-1 when broken)
  integer expected_length [0:CHAINS-1];
  integer traced [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg     first_expected [0:CHAINS-1];
  reg     first_seen [0:CHAINS-1];
  reg     pattern [0:CHAINS*MAX_SHIFTS-1];

  integer shifts;
  integer chain;
  integer passed;
  integer table_ok;

  task read_table;
    reg [8*512-1:0] path;
    integer file;
    integer fields;
    integer index;
    integer line;
    begin
      table_ok = 1;
      if (!$value$plusargs("chains=%s", path)) begin
        $display("scan: no +chains= table");
        table_ok = 0;
      end else begin
        file = $fopen(path, "r");
        if (file == 0) begin
          $display("scan: cannot open the chain table");
          table_ok = 0;
        end else begin
          for (line = 0; line < CHAINS && table_ok; line = line + 1) begin
            fields = $fscanf(file, "%d %d %d %d\n", index, expected_length[line], traced[line], inversions[line]);
            if (fields != 4 || index != line) begin
              $display("scan: line %0d of the chain table cannot be read", line + 1);
              table_ok = 0;
            end
          end
          $fclose(file);
        end
      end
    end
  endtask

  // xorshift stream, seeded per chain so that crossed chains differ
  task make_patterns;
    reg [31:0] state;
    integer k;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state = 32'h9e3779b9 * (chain + 1);
        for (k = 0; k < MAX_SHIFTS; k = k + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain * MAX_SHIFTS + k] = state[7];
        end
      end
    end
  endtask

  task drive(input integer shift);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain * MAX_SHIFTS + shift];
  endtask

  // After k edges a chain of length L shows X for k < L and bit k - L of its stream, inverted once per inversion.
  task compare(input integer shift);
    reg expected;
    reg seen;
    integer length;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected_length[chain];
        seen = scan_out[chain];
        expected = 1'bx;
        if (shift >= length && inversions[chain] >= 0)
          expected = pattern[chain * MAX_SHIFTS + shift - length] ^ inversions[chain][0];
        if (seen !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = shift;
            first_expected[chain] = expected;
            first_seen[chain] = seen;
          end
          errors[chain] = errors[chain] + 1;
        end
      end
    end
  endtask

  integer shift;
  integer longest;

  initial begin
    scan_in = {CHAINS{1'b0}};
    read_table;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      if (table_ok && expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    shifts = longest + EXTRA;
    if (shifts > MAX_SHIFTS) begin
      $display("scan: chains of %0d flops are over the bench's limit", longest);
      table_ok = 0;
    end

    passed = 0;
    if (table_ok) begin
      make_patterns;
      drive(0);
      for (shift = 1; shift <= shifts; shift = shift + 1) begin
        @(negedge clk);
        compare(shift);
        drive(shift);
      end

      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (inversions[chain] < 0) begin
          $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops expected, trace broken  FAIL", chain, chain,
                   chain, expected_length[chain]);
        end else if (errors[chain] != 0) begin
          $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops  %4d inversions  FAIL at shift %0d: expected %b, saw %b, %0d of %0d shifts wrong",
                   chain, chain, chain, expected_length[chain], inversions[chain], first_error[chain],
                   first_expected[chain], first_seen[chain], errors[chain], shifts);
        end else if (traced[chain] != expected_length[chain] || expected_length[chain] == 0) begin
          $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops expected, %0d traced  FAIL", chain, chain,
                   chain, expected_length[chain], traced[chain]);
        end else begin
          $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops  %4d inversions  %0d bits compared  pass",
                   chain, chain, chain, expected_length[chain], inversions[chain], shifts - expected_length[chain] + 1);
          passed = passed + 1;
        end
    end

    $display("scan: %0d of %0d chains pass after %0d shifts", passed, CHAINS, shifts);
    $finish;
  end

endmodule
