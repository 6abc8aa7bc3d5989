// =============================================================================
// rake_tb_search_driver.sv : searcher report source for the testbench
// =============================================================================
`timescale 1ns/1ps

module rake_tb_search_driver #(
    parameter int DEPTH = 4096
) (
    input  logic        clk_core,
    output logic        srch_valid,
    input  logic        srch_ready,
    output logic [31:0] srch_data,
    input  int          driven_index
);

    int          report_index [0:DEPTH-1];
    logic [31:0] report_word  [0:DEPTH-1];
    int report_count = 0;
    int next_report = 0;
    int accepted = 0;
    bit enabled = 0;

    longint cycle = 0;

    initial begin
        srch_valid = 1'b0;
        srch_data = '0;
    end

    // Reports as pairs of sample index and report word
    logic [31:0] pairs [0:2*DEPTH-1];

    task automatic load(input string path, input int count);
        if (count > DEPTH) begin
            $display("BENCH FAIL: %s holds %0d reports, the driver takes %0d", path, count, DEPTH);
            count = DEPTH;
        end
        if (count > 0)
            $readmemh(path, pairs, 0, 2 * count - 1);
        for (int i = 0; i < count; i++) begin
            report_index[i] = int'(pairs[2*i]);
            report_word[i] = pairs[2*i+1];
        end
        report_count = count;
        next_report = 0;
        accepted = 0;
    endtask

    // Add one report by hand, offered at the next falling edge
    task automatic add(input logic [31:0] word);
        report_index[report_count] = -1;
        report_word[report_count] = word;
        report_count++;
    endtask

    task automatic wait_idle(input int limit_cycles, output bit done);
        done = 0;
        for (int i = 0; i < limit_cycles; i++) begin
            @(posedge clk_core);
            if (accepted == report_count && !srch_valid) begin
                done = 1;
                break;
            end
        end
    endtask

    // A report rises at the first rising edge after its sample was driven and
    // after the previous report was taken. It is driven on the falling edge
    // that follows, which the design sees at the same rising edge.
    bit raise = 0;
    longint last_accept = -1;

    always @(posedge clk_core) begin
        cycle++;
        raise = 0;
        if (srch_valid && srch_ready) begin
            accepted++;
            next_report++;
            last_accept = cycle;
        end else if (!srch_valid && enabled && next_report < report_count && last_accept < cycle
                     && report_index[next_report] <= driven_index) begin
            raise = 1;
        end
    end

    always @(negedge clk_core) begin
        if (raise) begin
            srch_valid = 1'b1;
            srch_data = report_word[next_report];
        end else if (srch_valid && accepted == next_report && last_accept == cycle) begin
            srch_valid = 1'b0;
        end
    end

endmodule
