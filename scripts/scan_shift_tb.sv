`timescale 1ps / 1ps

package macro_idle_pkg;
  longint edges = 0;
  longint accesses = 0;
endpackage

// every macro must stay idle in shift, whatever the chains hold
module macro_idle_check (
  input wire clk,
  input wire ce_in
);
  always @(posedge clk) begin
    if (scan_shift_tb.scan_en) begin
      macro_idle_pkg::edges++;
      if (ce_in !== 1'b0) begin
        macro_idle_pkg::accesses++;
      end
    end
  end
endmodule

bind fakeram_256x64 macro_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_2048x39 macro_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 1250;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ing_valid = 1'b0;
  logic ing_first = 1'b0;
  logic ing_last = 1'b0;
  logic [127:0] ing_data = '0;
  logic egr_ready = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire ing_ready;
  wire egr_valid;
  wire egr_first;
  wire egr_last;
  wire [63:0] egr_data;
  wire [CHAINS-1:0] scan_out;
  wire [1:0] scan_phase;

  kochab_gmd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_first(egr_first),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  int length [CHAINS];
  int phase [CHAINS];
  int inverting [CHAINS];
  bit history [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int flush_mismatches [CHAINS];
  int phase_errors = 0;

  task automatic pulse();
    #HALF_PERIOD scan_clk = 1'b1;
    #HALF_PERIOD scan_clk = 1'b0;
  endtask

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int group;
    int shift_phase;
    string scan_in_name;
    string scan_out_name;
    int bits;
    int inverts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain file %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d %d %s %s %d %d", chain, group, shift_phase, scan_in_name, scan_out_name, bits,
                  inverts) == 7) begin
        length[chain] = bits;
        phase[chain] = shift_phase;
        inverting[chain] = inverts;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int rounds;
    int flush_rounds;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    read_chains(path);
    rounds = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "chain %0d missing from %s", chain, path);
      end
      rounds = (length[chain] > rounds) ? length[chain] : rounds;
    end

    // a flush of 0011 longer than every chain, then 64 random bits, each followed out of its chain
    flush_rounds = rounds + 8;
    rounds = flush_rounds + 64 + rounds;

    // the phase counter powers up anywhere and must clear with scan_en low and scan_clk stopped
    #(4 * HALF_PERIOD) scan_en = 1'b0;
    #(4 * HALF_PERIOD);
    if (scan_phase !== 2'd0) begin
      $display("scan_phase is %b with scan_en low, before any scan_clk edge", scan_phase);
      phase_errors++;
    end
    scan_en = 1'b1;
    #(4 * HALF_PERIOD);

    // a chain shifts on the edge of every four that its phase names, so its input is set just
    // before that edge and spoiled just after it, and a chain that shifts on another edge takes
    // the spoiled value
    for (int round = 0; round < rounds; round++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(round < flush_rounds ? 1'((round / 2) % 2) : 1'($urandom));
        scan_in[chain] = ~history[chain][round];
      end
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        if (scan_phase !== 2'(edge_index)) begin
          phase_errors++;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (phase[chain] == edge_index) begin
            scan_in[chain] = history[chain][round];
          end
        end
        pulse();
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = ~history[chain][round];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (round >= length[chain] - 1) begin
          int shifted;
          bit expected;
          shifted = round - length[chain] + 1;
          expected = history[chain][shifted] ^ 1'(inverting[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (shifted < flush_rounds) begin
              flush_mismatches[chain]++;
            end
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong, %0d of them in the flush", chain,
               length[chain], inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain],
               flush_mismatches[chain]);
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed, %0d scan_phase errors", passed, failed, phase_errors);
    $display("macros: %0d clock edges in shift, %0d of them with ce_in not low", macro_idle_pkg::edges,
             macro_idle_pkg::accesses);
    if (macro_idle_pkg::edges == 0 || macro_idle_pkg::accesses > 0) begin
      failed++;
    end
    if (failed > 0 || phase_errors > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
