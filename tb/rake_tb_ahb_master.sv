// =============================================================================
// rake_tb_ahb_master.sv : AHB-Lite master for the testbench
// =============================================================================
`timescale 1ns/1ps

module rake_tb_ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hready,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    // -------------------------------------------------------------------------
    // Transfer codes
    // -------------------------------------------------------------------------
    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam int RESP_OKAY    = 0;
    localparam int RESP_ERROR   = 1;
    localparam int RESP_ABORTED = 2;
    localparam int RESP_TIMEOUT = 3;

    localparam int WAIT_LIMIT = 400;

    // -------------------------------------------------------------------------
    // Request and result queues
    // -------------------------------------------------------------------------
    logic        request_sel   [$];
    logic [11:0] request_addr  [$];
    logic        request_write [$];
    logic [2:0]  request_size  [$];
    logic [1:0]  request_trans [$];
    logic [31:0] request_wdata [$];

    logic [31:0] result_rdata [$];
    int          result_resp  [$];

    int protocol_errors = 0;

    // Changed only away from rising edges, so the checker below reads the
    // state that holds for the edge it samples.
    bit data_phase = 0;

    // Cleared for scan shift, where the slave's outputs carry chain data
    bit checking = 1;

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
        hwdata = '0;
    end

    task automatic report_protocol(input string text);
        protocol_errors++;
        $display("BENCH FAIL: AHB %s at %0.3f ns", text, $realtime);
    endtask

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    // Idle bus gets a zero-wait OKAY
    always @(posedge hclk) begin
        if (hresetn && !data_phase && checking) begin
            if (!hready)
                report_protocol("hreadyout low with no transfer in its data phase");
            if (hresp)
                report_protocol("hresp high with no transfer in its data phase");
        end
    end

    // -------------------------------------------------------------------------
    // Queue handling
    // -------------------------------------------------------------------------
    task automatic push(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size = 3'b010, input logic [1:0] trans = NONSEQ,
                        input logic sel = 1'b1);
        request_sel.push_back(sel);
        request_addr.push_back(addr);
        request_write.push_back(write);
        request_size.push_back(size);
        request_trans.push_back(trans);
        request_wdata.push_back(wdata);
    endtask

    // -------------------------------------------------------------------------
    // Pipelined execution
    // -------------------------------------------------------------------------
    // The first address phase is driven at once, so the caller must be clear
    // of a rising hclk edge. Entries with a transfer code other than NONSEQ
    // only occupy one address phase and get no result of their own.
    task automatic execute();
        int count;
        int next;
        int active;
        int waits;
        bit error_first;
        bit aborted;
        logic [31:0] held_wdata;

        count = request_addr.size();
        next = 0;
        active = -1;
        waits = 0;
        error_first = 0;
        aborted = 0;
        result_rdata.delete();
        result_resp.delete();
        for (int i = 0; i < count; i++) begin
            result_rdata.push_back('x);
            result_resp.push_back(RESP_ABORTED);
        end

        if (count > 0) begin
            hsel   = request_sel[0];
            haddr  = request_addr[0];
            htrans = request_trans[0];
            hwrite = request_write[0];
            hsize  = request_size[0];
        end

        while (!aborted && (next < count || active >= 0)) begin
            @(posedge hclk);
            if (!hresetn) begin
                aborted = 1;
                break;
            end

            if (hready) begin
                if (active >= 0) begin
                    if (error_first && !hresp)
                        report_protocol("ERROR response without hresp in its second cycle");
                    if (!error_first && hresp)
                        report_protocol("ERROR response in a single cycle");
                    result_resp[active] = hresp ? RESP_ERROR : RESP_OKAY;
                    result_rdata[active] = hrdata;
                end
                active = -1;
                waits = 0;
                error_first = 0;
                if (next < count) begin
                    if (hsel && htrans == NONSEQ) begin
                        active = next;
                        held_wdata = request_wdata[next];
                    end
                    next++;
                end
            end else begin
                if (active < 0)
                    report_protocol("wait state outside a data phase");
                if (error_first && !hresp)
                    report_protocol("ERROR first cycle not followed by its second cycle");
                if (hresp)
                    error_first = 1;
                waits++;
                if (waits > WAIT_LIMIT) begin
                    report_protocol($sformatf("transfer to 0x%03h stalled for %0d cycles", request_addr[active], waits));
                    result_resp[active] = RESP_TIMEOUT;
                    aborted = 1;
                    break;
                end
            end

            @(negedge hclk);
            if (!hresetn) begin
                aborted = 1;
                break;
            end
            data_phase = (active >= 0);
            if (active >= 0 && waits == 0)
                hwdata = request_write[active] ? held_wdata : 32'h0;
            if (next < count) begin
                hsel   = request_sel[next];
                haddr  = request_addr[next];
                htrans = request_trans[next];
                hwrite = request_write[next];
                hsize  = request_size[next];
            end else begin
                drive_idle();
            end
        end

        drive_idle();
        data_phase = 0;
        request_sel.delete();
        request_addr.delete();
        request_write.delete();
        request_size.delete();
        request_trans.delete();
        request_wdata.delete();
    endtask

    // -------------------------------------------------------------------------
    // Single accesses
    // -------------------------------------------------------------------------
    task automatic access_now(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp);
        push(write, addr, wdata, size);
        execute();
        rdata = result_rdata[0];
        resp = result_resp[0];
    endtask

    task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int resp);
        @(negedge hclk);
        access_now(write, addr, wdata, size, rdata, resp);
    endtask

    // Abandon the bus at once, as the fabric does in reset
    task automatic reset_bus();
        drive_idle();
        data_phase = 0;
        hwdata = '0;
    endtask

endmodule
