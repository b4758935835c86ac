// ------------------------------------------------------------------
// rxe_toeplitz.sv    Toeplitz hash, 144 input bits a cycle
// ------------------------------------------------------------------

module rxe_toeplitz (
  input  logic         clk,
  input  logic         rst,

  input  logic         key_load,
  input  logic [319:0] key,

  input  logic         start,
  input  logic [287:0] data,

  output logic         done,
  output logic [31:0]  hash
);

  // Bit i of the key is key[319-i] and bit j of the input is
  // data[287-j], so both vectors run from their first bit down.

  // ==================================================================
  // Step sequence
  // ==================================================================

  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      done <= 1'b0;
    end
    else begin
      step <= {step[0], start};
      done <= step[1];
    end
  end

  // ==================================================================
  // Key and input registers
  // ==================================================================

  // The key window of each step is registered one cycle ahead and the
  // input shifts by 144 bits a step, so the parity trees start at flops.
  // The second window is taken at the end of step 0, a cycle before
  // the next packet's key can load.
  // Each key bit and each chunk bit feeds 32 parity trees, so window
  // and chunk stand in two copies, one for each half of the hash, to
  // halve the fanout ahead of the trees. Each window also holds the sum
  // of every two neighbouring key bits, and the chunk holds each pair of
  // input bits as three selects, for the pair terms below.
  logic [318:0]  key_bits;
  logic [174:16] key_high;
  logic [158:0]  key_low;
  logic [174:17] pair_high;
  logic [158:1]  pair_low;
  logic [174:16] window_high;
  logic [158:0]  window_low;
  logic [215:0]  chunk_high;
  logic [215:0]  chunk_low;
  logic [215:0]  input_rest;
  logic          unused_key_bit;

  assign unused_key_bit = key[0];

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_bits <= key[319:1];
    end
  end

  assign window_high = start ? key_bits[318:160] : key_bits[174:16];
  assign window_low  = start ? key_bits[302:144] : key_bits[158:0];

  always_ff @(posedge clk) begin
    if (start || step[0]) begin
      key_high  <= window_high;
      key_low   <= window_low;
      pair_high <= window_high[174:17] ^ window_high[173:16];
      pair_low  <= window_low[158:1] ^ window_low[157:0];
    end
  end

  // Selects of the pair terms, {both, first only, second only} a pair
  function automatic logic [215:0] pair_selects(input logic [143:0] bits);
    logic [215:0] selects;
    for (int m = 0; m < 72; m++) begin
      selects[215-3*m -: 3] = {bits[143-2*m] & bits[142-2*m], bits[143-2*m] & !bits[142-2*m],
                               !bits[143-2*m] & bits[142-2*m]};
    end
    return selects;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      chunk_high <= pair_selects(data[287:144]);
      chunk_low  <= pair_selects(data[287:144]);
      input_rest <= pair_selects(data[143:0]);
    end
    else if (step[0]) begin
      chunk_high <= input_rest;
      chunk_low  <= input_rest;
    end
  end

  // ==================================================================
  // One step: 144 input bits against a 175-bit key window
  // ==================================================================

  // Hash bit 31-b is the parity of the chunk against key bits b to
  // b+143 of the window, which is bits 174-b down to 31-b. Chunk bits
  // are taken in pairs, and each pair selects none, one or the sum of
  // its two key bits, which halves the leaves of every tree.
  function automatic logic [71:0] pair_terms(input logic [215:0] selects, input logic [143:0] window,
                                             input logic [143:1] pair);
    logic [71:0] terms;
    for (int m = 0; m < 72; m++) begin
      terms[71-m] = (selects[215-3*m] & pair[143-2*m]) | (selects[214-3*m] & window[143-2*m])
                  | (selects[213-3*m] & window[142-2*m]);
    end
    return terms;
  endfunction

  // The sum of the steps is kept in one register, which takes its own
  // value back in step 1 as one more leaf of each tree
  logic [31:0] sum;
  logic [31:0] carried;
  logic [31:0] step_hash;

  assign carried = step[1] ? sum : '0;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      step_hash[31-b] = ^{pair_terms(chunk_high, key_high[174-b -: 144], pair_high[174-b -: 143]), carried[31-b]};
    end
    for (int b = 16; b < 32; b++) begin
      step_hash[31-b] = ^{pair_terms(chunk_low, key_low[174-b -: 144], pair_low[174-b -: 143]), carried[31-b]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= step_hash;
  end

  // ==================================================================
  // Result
  // ==================================================================

  // The hash reads zero outside the result cycle, so the lane outputs
  // merge with an OR. The gate stands after the sum register, where
  // the path has time, and not ahead of it.
  assign hash = done ? sum : '0;

endmodule
