module mac_lane_tb;

  logic               clk = 1'b0;
  logic               scan_en = 1'b0;
  logic               rst;
  logic               issue;
  logic               a_from_crossbar;
  logic [1:0]         b_source;
  logic [31:0]        file_a;
  logic [31:0]        file_b;
  logic [31:0]        crossbar_a;
  logic [31:0]        crossbar_b;
  logic               conjugate;
  logic               negate;
  logic [5:0]         align;
  logic               first;
  logic               last;
  logic [1:0]         mode;
  logic signed [6:0]  shift;
  logic [12:0]        exponent;
  logic [6:0]         destination;
  logic [7:0]         tag;
  logic               write_enable;
  logic [6:0]         write_address;
  logic [31:0]        write_data;
  logic [5:0]         write_shift;
  logic [12:0]        write_exponent;
  logic [7:0]         write_tag;
  logic               raw_valid;
  logic [79:0]        raw_data;
  logic [7:0]         raw_tag;

  always #5 clk = ~clk;

  mac_lane dut (.*);

  logic [183:0] stimulus;
  logic [159:0] expected;
  string        path;
  int           file;
  int           cycles;
  int           writes;
  int           raws;
  int           errors;

  task automatic check();
    logic        expect_write;
    logic        expect_raw;
    expect_write = expected[156];
    expect_raw = expected[88];
    if (write_enable !== expect_write || raw_valid !== expect_raw) begin
      errors++;
      $display("cycle %0d: write_enable %b raw_valid %b, expected %b %b", cycles, write_enable, raw_valid, expect_write, expect_raw);
    end
    if (expect_write) begin
      writes++;
      if (write_address !== expected[155:149] || write_data !== expected[148:117] || write_tag !== expected[96:89]
          || (expected[97] && (write_shift !== expected[116:111] || write_exponent !== expected[110:98]))) begin
        errors++;
        $display("cycle %0d: write %h %h %h %h %h, expected %h %h %h %h %h", cycles, write_address, write_data,
                 write_shift, write_exponent, write_tag, expected[155:149], expected[148:117], expected[116:111],
                 expected[110:98], expected[96:89]);
      end
    end
    if (expect_raw) begin
      raws++;
      if (raw_data !== expected[87:8] || raw_tag !== expected[7:0]) begin
        errors++;
        $display("cycle %0d: raw %h %h, expected %h %h", cycles, raw_data, raw_tag, expected[87:8], expected[7:0]);
      end
    end
  endtask

  task automatic apply();
    {issue, a_from_crossbar, b_source, file_a, file_b, crossbar_a, crossbar_b, conjugate, negate, align,
     first, last, mode, shift, exponent, destination, tag} = stimulus[178:0];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no vector file given (+vectors=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    stimulus = '0;
    apply();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while ($fscanf(file, "%h %h\n", stimulus, expected) == 2) begin
      @(negedge clk);
      check();
      apply();
      cycles++;
    end
    $fclose(file);
    if (cycles == 0 || writes == 0 || raws == 0)
      $fatal(1, "vector file %s checked nothing", path);
    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycles);
    $display("PASS: %0d cycles, %0d write-backs, %0d raw results", cycles, writes, raws);
    $finish;
  end

endmodule
