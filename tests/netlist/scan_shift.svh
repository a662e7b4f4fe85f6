// Shift and capture steps shared by the scan benches. The bench gives
// CHAINS, length[], longest, clk_core, scan_en, scan_in, scan_out, DRIVE
// and errors.

localparam int MAX_SHIFT = 8192;

bit pattern [CHAINS][MAX_SHIFT];
int shifted = 0;
bit shifting = 1'b0;
int unsigned random_state;

function automatic bit random_bit();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state[16];
endfunction

// Every SDFH drives QN, so a chain of odd length inverts what it carries.
function automatic logic expected_out(input int chain, input int position);
  return pattern[chain][position] ^ (length[chain] % 2 == 1);
endfunction

task automatic shift_and_check(input string name, input int unsigned seed);
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sampled;
  random_state = seed;
  shifted = longest + MARGIN;
  if (shifted > MAX_SHIFT) begin
    $display("FAIL %s scan: chains longer than the bench allows", name);
    $finish;
  end
  for (int chain = 0; chain < CHAINS; chain++) begin
    mismatches[chain] = 0;
  end

  shifting = 1'b1;
  for (int cycle = 0; cycle < shifted; cycle++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][cycle] = random_bit();
      scan_in[chain] = pattern[chain][cycle];
    end
    @(negedge clk_core);
    sampled = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain] && sampled[chain] !== expected_out(chain, cycle - length[chain])) begin
        mismatches[chain]++;
      end
    end
    @(posedge clk_core);
    #(DRIVE);
  end
  shifting = 1'b0;

  for (int chain = 0; chain < CHAINS; chain++) begin
    if (mismatches[chain] == 0) begin
      $display("chain %0d: %0d flops, %0d bits arrived intact", chain, length[chain], shifted - length[chain]);
    end else begin
      errors++;
      $display("FAIL %s scan chain %0d: %0d of %0d bits wrong after %0d shifts", name, chain, mismatches[chain],
               shifted - length[chain], length[chain]);
    end
  end
endtask

// One functional edge with scan_en low, then an unload compared with what
// the chain held before it. Flops behind a clock gate whose functional
// enable is low keep their bits, so a change is required only of the
// chains in must_change, of each one or of them together. The unload stops
// once that is shown, to keep the four-state run of the tile short.
task automatic capture_and_unload(input string name, input logic [CHAINS-1:0] must_change, input bit each);
  int required;
  bit shown;
  int changed [CHAINS];
  int unknown [CHAINS];
  logic [CHAINS-1:0] sampled;
  for (int chain = 0; chain < CHAINS; chain++) begin
    changed[chain] = 0;
    unknown[chain] = 0;
  end

  scan_en = 1'b0;
  @(posedge clk_core);
  #(DRIVE);
  scan_en = 1'b1;

  // Icarus ends only the body at a break in a body that declares a
  // variable, so the loop tests its own end instead.
  shifting = 1'b1;
  shown = 1'b0;
  for (int cycle = 0; cycle < longest && !shown; cycle++) begin
    required = 0;
    shown = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (must_change[chain]) begin
        required += changed[chain];
        shown &= !each || changed[chain] > 0;
      end
    end
    shown &= required > 0;
    if (shown) begin
      $display("capture shown after %0d of %0d unload cycles", cycle, longest);
    end else begin
      scan_in = '0;
      @(negedge clk_core);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if ($isunknown(sampled[chain])) begin
            unknown[chain]++;
          end else if (sampled[chain] !== expected_out(chain, shifted - length[chain] + cycle)) begin
            changed[chain]++;
          end
        end
      end
      @(posedge clk_core);
      #(DRIVE);
    end
  end
  shifting = 1'b0;

  required = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: capture changed %0d bits, %0d unknown", chain, changed[chain], unknown[chain]);
    if (must_change[chain]) begin
      required += changed[chain];
      if (each && changed[chain] == 0) begin
        errors++;
        $display("FAIL %s scan chain %0d: capture changed no bit", name, chain);
      end
    end
  end
  if (required == 0) begin
    errors++;
    $display("FAIL %s scan: capture changed no bit in chains %b", name, must_change);
  end
endtask
