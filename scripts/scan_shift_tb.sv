// ============================================================================
// scan_shift_tb.sv : shifts random bits through every scan chain
// ============================================================================
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 48;
  localparam int EXTRA_BITS = 256;
  localparam int WINDOW     = 64;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  logic                  clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk       (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Report
  // ==========================================================================
  // Each line goes to the log and to the file that +report names.
  int report_file;

  function automatic void say(string text);
    $display("%s", text);
    if (report_file != 0) begin
      $fdisplay(report_file, "%s", text);
    end
  endfunction

  function automatic void stop(string reason);
    say({"FAIL ", reason});
    say("FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  // Each line of the file names a chain (its scan port bit) and its length in
  // flops, as the stitch reported it.
  int chain_count;
  int chain_bit    [MAX_CHAINS];
  int chain_length [MAX_CHAINS];

  task automatic read_lengths(string path);
    int file;
    int bit_index;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop({"cannot open chain lengths ", path});
    end
    chain_count = 0;
    while ($fscanf(file, "%d %d", bit_index, length) == 2) begin
      if (chain_count == MAX_CHAINS || bit_index >= MAX_CHAINS || length < 1) begin
        stop($sformatf("bad chain line: %0d %0d", bit_index, length));
      end
      chain_bit[chain_count]    = bit_index;
      chain_length[chain_count] = length;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      stop({"no chain in ", path});
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bits go in before each rising edge and come out at the falling edge after
  // it. A chain of n flops gives bit k back after edge k + n - 1, inverted
  // when n is odd, since every SDFH stage passes its QN on. An X or Z out of
  // a filled chain counts as a wrong bit.
  bit   sent     [MAX_CHAINS][$];
  logic received [MAX_CHAINS][$];

  function automatic bit window_matches(int chain, int delay, bit invert, int first);
    for (int step = first; step < first + WINDOW; step++) begin
      if ((received[chain][step] ^ invert) !== sent[chain][step - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  string lengths_file;
  int    cycles;
  int    cycle;
  bit    running;

  initial begin
    string report_path;
    int    seed;
    int    longest;
    report_file = 0;
    if ($value$plusargs("report=%s", report_path)) begin
      report_file = $fopen(report_path, "w");
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      stop("no +lengths file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_lengths(lengths_file);
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;
    cycle  = 0;
    void'($urandom(seed));
    drive_next();
    running = 1'b1;
  end

  function automatic void drive_next();
    for (int chain = 0; chain < chain_count; chain++) begin
      bit value;
      value = 1'($urandom());
      sent[chain].push_back(value);
      scan_in[chain_bit[chain]] = value;
    end
  endfunction

  always @(negedge clk) begin
    if (running) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        received[chain].push_back(scan_out[chain_bit[chain]]);
      end
      cycle++;
      if (cycle < cycles) begin
        drive_next();
      end else begin
        running = 1'b0;
        compare();
        $finish;
      end
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  function automatic void compare();
    int failed;
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      int delay;
      bit invert;
      int errors;
      delay  = chain_length[chain] - 1;
      invert = chain_length[chain][0];
      errors = 0;
      for (int step = delay; step < cycles; step++) begin
        if ((received[chain][step] ^ invert) !== sent[chain][step - delay]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        say($sformatf("chain %2d  length %5d  %s  %0d bits compared  PASS", chain_bit[chain],
                    chain_length[chain], invert ? "inverting" : "true     ", cycles - delay));
      end else begin
        int found_delay;
        bit found_invert;
        found_delay = -1;
        for (int trial = 0; trial + WINDOW <= cycles && found_delay < 0; trial++) begin
          for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++) begin
            if (window_matches(chain, trial, 1'(polarity), cycles - WINDOW)) begin
              found_delay  = trial;
              found_invert = 1'(polarity);
            end
          end
        end
        if (found_delay < 0) begin
          say($sformatf("chain %2d  length %5d  %0d of %0d bits wrong, no length fits  FAIL",
                        chain_bit[chain], chain_length[chain], errors, cycles - delay));
        end else begin
          say($sformatf("chain %2d  length %5d  %0d of %0d bits wrong, behaves as %0d flops %s  FAIL",
                        chain_bit[chain], chain_length[chain], errors, cycles - delay,
                        found_delay + 1, found_invert ? "inverting" : "true"));
        end
        failed++;
      end
    end
    say($sformatf("chains %0d  failed %0d  cycles %0d", chain_count, failed, cycles));
    say(failed == 0 ? "PASS" : "FAIL");
    if (report_file != 0) begin
      $fclose(report_file);
    end
  endfunction

endmodule
