// ----------------------------------------------------------------------------
// tap_store.sv
// Four SRAMs holding two slots of tap records
// ----------------------------------------------------------------------------

module tap_store (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [9:0]  write_place,
    input  logic [63:0] write_data,

    input  logic        read_enable,
    input  logic [9:0]  read_place,
    output logic [63:0] read_data
);

    localparam int SRAMS = 4;

    logic [SRAMS-1:0]       write_hit;
    logic [SRAMS-1:0]       read_hit;
    logic [SRAMS-1:0][63:0] sram_data;
    logic [1:0]             read_sram;

    // ------------------------------------------------------------------------
    // Port decode
    // ------------------------------------------------------------------------

    // The writer and the loader always work on different slots, so they
    // never address the same SRAM in one cycle.
    always_comb begin
        for (int index = 0; index < SRAMS; index++) begin
            write_hit[index] = write_enable && write_place[9:8] == 2'(index);
            read_hit[index] = read_enable && read_place[9:8] == 2'(index);
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    sram_256x64 u_sram0 (
        .clk        (clk),
        .enable     (write_hit[0] | read_hit[0]),
        .write      (write_hit[0]),
        .address    (write_hit[0] ? write_place[7:0] : read_place[7:0]),
        .write_data (write_data),
        .read_data  (sram_data[0])
    );

    sram_256x64 u_sram1 (
        .clk        (clk),
        .enable     (write_hit[1] | read_hit[1]),
        .write      (write_hit[1]),
        .address    (write_hit[1] ? write_place[7:0] : read_place[7:0]),
        .write_data (write_data),
        .read_data  (sram_data[1])
    );

    sram_256x64 u_sram2 (
        .clk        (clk),
        .enable     (write_hit[2] | read_hit[2]),
        .write      (write_hit[2]),
        .address    (write_hit[2] ? write_place[7:0] : read_place[7:0]),
        .write_data (write_data),
        .read_data  (sram_data[2])
    );

    sram_256x64 u_sram3 (
        .clk        (clk),
        .enable     (write_hit[3] | read_hit[3]),
        .write      (write_hit[3]),
        .address    (write_hit[3] ? write_place[7:0] : read_place[7:0]),
        .write_data (write_data),
        .read_data  (sram_data[3])
    );

    // ------------------------------------------------------------------------
    // Read data select
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (read_enable)
            read_sram <= read_place[9:8];
    end

    assign read_data = sram_data[read_sram];

endmodule
