// ----------------------------------------------------------------------------
// weight_file.sv
// Double-buffered pair weights with gated entry clocks
// ----------------------------------------------------------------------------

module weight_file #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [LANES-1:0]      write_enable,
    input  logic [LANES-1:0]      write_buffer,
    input  logic [LANES*3-1:0]    write_index,
    input  logic [LANES*32-1:0]   write_data,

    input  logic [1:0]            clear,

    input  logic                  read_buffer,
    output logic [255:0]          read_data
);

    localparam int BUFFERS = 2;
    localparam int ENTRIES = 8;

    wire [BUFFERS-1:0][ENTRIES-1:0][31:0] stored;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
        for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
            logic [LANES-1:0] hit;
            logic [31:0]      write_value;
            logic             load;
            logic [31:0]      value;
            logic             entry_clock;

            for (genvar l = 0; l < LANES; l++) begin : g_port
                assign hit[l] = write_enable[l] && write_buffer[l] == 1'(b) && write_index[l*3 +: 3] == 3'(k);
            end

            // Lanes are scanned from the highest down, so the lowest lane
            // that hits the entry sets the data last and wins.
            always_comb begin
                write_value = '0;
                for (int l = LANES - 1; l >= 0; l--) begin
                    if (hit[l])
                        write_value = write_data[l*32 +: 32];
                end
            end

            assign load = !rst_n || clear[b] || hit != '0;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                if (!rst_n || clear[b])
                    value <= '0;
                else
                    value <= write_value;
            end

            assign stored[b][k] = value;
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            read_data[k*32 +: 32] = read_buffer ? stored[1][k] : stored[0][k];
        end
    end

endmodule
