// Scan shift and compare

int chain_count;
int chain_length [];
bit chain_invert [];

// Read the traced chains
function automatic bit read_chains(input int ports);
  if (!$value$plusargs("chains=%d", chain_count)) begin
    $error("scan: no chain lengths given (+chains, +length_N, +invert_N)");
    return 0;
  end
  if (chain_count != ports) begin
    $error("scan: %0d chains traced, the block has %0d scan outputs", chain_count, ports);
    return 0;
  end
  chain_length = new[chain_count];
  chain_invert = new[chain_count];
  for (int chain = 0; chain < chain_count; chain++) begin
    int invert;
    if (!$value$plusargs($sformatf("length_%0d=%%d", chain), chain_length[chain]) ||
        !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert) || chain_length[chain] < 1) begin
      $error("scan: no length or inversion for chain %0d", chain);
      return 0;
    end
    chain_invert[chain] = invert[0];
  end
  return 1;
endfunction

// Shift random bits through every chain at once and compare each with what left
task automatic shift_chains(input int extra, output int failed);
  int longest = 0;
  int cycles;
  bit pattern [][];
  int errors [];
  int checked [];
  int known_from [];

  foreach (chain_length[chain]) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
  cycles = longest + extra;
  pattern = new[chain_count];
  errors = new[chain_count];
  checked = new[chain_count];
  known_from = new[chain_count];
  foreach (known_from[chain]) known_from[chain] = -1;
  foreach (pattern[chain]) begin
    pattern[chain] = new[cycles];
    for (int position = 0; position < cycles; position++) pattern[chain][position] = $urandom_range(0, 1);
  end
  $display("scan: shifting %0d cycles through %0d chains", cycles, chain_count);

  for (int cycle = 0; cycle <= cycles; cycle++) begin
    @(negedge clk);

    // Compare the bit that entered length cycles ago
    foreach (chain_length[chain]) begin
      int entered = cycle - chain_length[chain];
      if (known_from[chain] < 0 && !$isunknown(scan_out[chain])) known_from[chain] = cycle;
      if (entered >= 0) begin
        logic expected = pattern[chain][entered] ^ chain_invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    // Drive the next bits
    if (cycle < cycles) begin
      foreach (chain_length[chain]) scan_in[chain] = pattern[chain][cycle];
    end
    if (cycle % 500 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
  end

  failed = 0;
  foreach (chain_length[chain]) begin
    $display("scan: chain %0d: %0d flops, %s, unknown for %0d cycles, %0d bits compared, %0d wrong: %s",
             chain, chain_length[chain], chain_invert[chain] ? "inverting" : "not inverting", known_from[chain],
             checked[chain], errors[chain],
             errors[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
    if (errors[chain] != 0 || checked[chain] == 0) failed++;
  end
endtask
