// ============================================================================
// rake_code_generator.sv    Pilot and data code chips
// ============================================================================

module rake_code_generator (
  input  logic [5:0]  chip,
  input  logic [23:0] code_walsh,
  input  logic [9:0]  scramble_seed,
  output logic [4:0]  prompt_code,
  output logic        early_code
);

  // --------------------------------------------------------------------------
  // Scrambling masks
  // --------------------------------------------------------------------------
  // Chip c of the scrambling sequence is the parity of the seed under mask c.
  // The register shifts right with feedback s[0]^s[3], so the output sequence
  // obeys scr[c+10] = scr[c] ^ scr[c+3] and the masks follow the same rule.
  function automatic logic [63:0][9:0] scramble_masks();
    logic [63:0][9:0] masks;
    for (int c = 0; c < 64; c++) begin
      if (c < 10) begin
        masks[c] = 10'(1) << c;
      end
      else begin
        masks[c] = masks[c - 10] ^ masks[c - 7];
      end
    end
    return masks;
  endfunction

  localparam logic [63:0][9:0] SCRAMBLE_MASK = scramble_masks();

  logic [5:0] next_chip;
  logic       scramble_prompt;
  logic       scramble_early;

  assign next_chip       = chip + 6'd1;
  assign scramble_prompt = ^(SCRAMBLE_MASK[chip] & scramble_seed);
  assign scramble_early  = ^(SCRAMBLE_MASK[next_chip] & scramble_seed);

  // --------------------------------------------------------------------------
  // Walsh covers
  // --------------------------------------------------------------------------
  // Bit 0 is the pilot (Walsh 0), bits 1 to 4 the data codes 1 to 4.
  assign prompt_code[0] = scramble_prompt;
  assign prompt_code[1] = ^(code_walsh[5:0] & chip) ^ scramble_prompt;
  assign prompt_code[2] = ^(code_walsh[11:6] & chip) ^ scramble_prompt;
  assign prompt_code[3] = ^(code_walsh[17:12] & chip) ^ scramble_prompt;
  assign prompt_code[4] = ^(code_walsh[23:18] & chip) ^ scramble_prompt;
  assign early_code     = scramble_early;

endmodule
