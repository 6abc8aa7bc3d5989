// =============================================================================
// rake_tb_adc_driver.sv : ADC sample source for the testbench
// =============================================================================
`timescale 1ns/1ps

module rake_tb_adc_driver #(
    parameter int DEPTH = 1 << 19
) (
    input  logic        clk_adc,
    output logic [23:0] adc_sample
);

    logic [23:0] samples [0:DEPTH-1];
    int sample_count = 0;

    // Rising clk_adc edges counted from the release of rst_adc_n
    bit running = 0;
    int edge_count = 0;

    // Index of the word now on adc_sample, -1 before the first
    int driven_index = -1;

    initial adc_sample = '0;

    task automatic load(input string path, input int count);
        if (count > DEPTH) begin
            $display("BENCH FAIL: %s holds %0d samples, the driver takes %0d", path, count, DEPTH);
            count = DEPTH;
        end
        for (int i = 0; i < DEPTH; i++)
            samples[i] = '0;
        if (count > 0)
            $readmemh(path, samples, 0, count - 1);
        sample_count = count;
    endtask

    // Called at the release of rst_adc_n, away from a clk_adc edge
    task automatic start();
        running = 1;
        edge_count = 0;
    endtask

    task automatic stop();
        running = 0;
        edge_count = 0;
        driven_index = -1;
        adc_sample = '0;
    endtask

    always @(posedge clk_adc)
        if (running)
            edge_count++;

    // Sample i is taken by rising edge 3 + i after the release
    always @(negedge clk_adc) begin
        int index;
        index = edge_count - 2;
        if (running && index >= 0 && index < sample_count) begin
            adc_sample = samples[index];
            driven_index = index;
        end else begin
            adc_sample = '0;
        end
    end

endmodule
