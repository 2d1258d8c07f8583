module recip_unit_tb;

  logic               clk = 1'b0;
  logic               scan_en = 1'b0;
  logic               rst;
  logic               start;
  logic               reciprocal;
  logic [14:0]        mantissa;
  logic signed [11:0] exponent;
  logic [7:0]         tag;
  logic               done;
  logic [15:0]        result_mantissa;
  logic signed [11:0] result_exponent;
  logic [7:0]         result_tag;

  always #5 clk = ~clk;

  recip_unit dut (.*);

  logic [39:0] stimulus;
  logic [39:0] expected;
  string       path;
  int          file;
  int          cycles;
  int          results;
  int          errors;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no vector file given (+vectors=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    {start, reciprocal, mantissa, exponent, tag} = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while ($fscanf(file, "%h %h\n", stimulus, expected) == 2) begin
      @(negedge clk);
      if (done !== expected[36]) begin
        errors++;
        $display("cycle %0d: done %b, expected %b", cycles, done, expected[36]);
      end
      else if (done) begin
        results++;
        if ({result_mantissa, result_exponent, result_tag} !== expected[35:0]) begin
          errors++;
          $display("cycle %0d: %h %h %h, expected %h %h %h", cycles, result_mantissa, result_exponent, result_tag,
                   expected[35:20], expected[19:8], expected[7:0]);
        end
      end
      {start, reciprocal, mantissa, exponent, tag} = stimulus[36:0];
      cycles++;
    end
    $fclose(file);
    if (results == 0)
      $fatal(1, "vector file %s checked nothing", path);
    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycles);
    $display("PASS: %0d cycles, %0d results", cycles, results);
    $finish;
  end

endmodule
