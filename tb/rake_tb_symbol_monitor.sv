// =============================================================================
// rake_tb_symbol_monitor.sv : combined symbol sink and scoreboard
// =============================================================================
`timescale 1ns/1ps

module rake_tb_symbol_monitor #(
    parameter int DEPTH = 1 << 16
) (
    input  logic        clk_core,
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [31:0] sym_data
);

    // -------------------------------------------------------------------------
    // Expected words
    // -------------------------------------------------------------------------
    logic [31:0] expected      [0:DEPTH-1];
    logic [31:0] expected_mask [0:DEPTH-1];
    int expected_count = 0;
    bit compare = 0;

    // -------------------------------------------------------------------------
    // Received words
    // -------------------------------------------------------------------------
    logic [31:0] received [0:DEPTH-1];
    int received_count = 0;
    int mismatches = 0;
    bit verbose = 0;
    longint cycle = 0;

    // Per code: first and last cycle and word count
    longint code_first [0:3];
    longint code_last  [0:3];
    int     code_count [0:3];

    // Set by the run, away from rising clk_core edges
    bit ready_level = 1;
    assign sym_ready = ready_level;

    initial begin
        for (int c = 0; c < 4; c++) begin
            code_first[c] = 0;
            code_last[c] = 0;
            code_count[c] = 0;
        end
    end

    task automatic load(input string path, input string mask_path, input int count);
        if (count > DEPTH) begin
            $display("BENCH FAIL: %s holds %0d words, the monitor takes %0d", path, count, DEPTH);
            count = DEPTH;
        end
        for (int i = 0; i < DEPTH; i++)
            expected_mask[i] = 32'hFFFF_FFFF;
        if (count > 0) begin
            $readmemh(path, expected, 0, count - 1);
            if (mask_path != "")
                $readmemh(mask_path, expected_mask, 0, count - 1);
        end
        expected_count = count;
    endtask

    function automatic string fields(input logic [31:0] word);
        return $sformatf("%08h (code %0d fingers %0d seq %0d I %0d Q %0d)", word, word[31:30], word[29:26],
                         word[25:22], $signed(word[21:11]), $signed(word[10:0]));
    endfunction

    // -------------------------------------------------------------------------
    // Capture and compare
    // -------------------------------------------------------------------------
    always @(posedge clk_core) begin
        cycle++;
        if (sym_valid && sym_ready) begin
            int index;
            int code;
            index = received_count;
            code = int'(sym_data[31:30]);
            if (index < DEPTH)
                received[index] = sym_data;
            if (code_count[code] == 0)
                code_first[code] = cycle;
            code_last[code] = cycle;
            code_count[code]++;
            if (compare && index < expected_count
                    && (sym_data & expected_mask[index]) !== (expected[index] & expected_mask[index])) begin
                mismatches++;
                if (mismatches <= 20)
                    $display("BENCH FAIL: symbol %0d at %0.3f ns (core cycle %0d): expected %s, got %s", index,
                             $realtime, cycle, fields(expected[index]), fields(sym_data));
            end
            if (^sym_data === 1'bx) begin
                mismatches++;
                $display("BENCH FAIL: symbol %0d at %0.3f ns carries unknown bits %08h", index, $realtime,
                         sym_data);
            end
            if (verbose)
                $display("symbol %0d cycle %0d %s", index, cycle, fields(sym_data));
            received_count++;
        end
    end

endmodule
