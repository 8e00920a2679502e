// ----------------------------------------------------------------------------
// table_window.sv
// Proof harness of register file mutants
// ----------------------------------------------------------------------------

(* blackbox *)
module proof_environment (
    input  logic rst_n_free,
    input  logic axil_rst_n_free,
    output logic clk,
    output logic axil_clk,
    output logic rst_n,
    output logic axil_rst_n
);
endmodule

// Both rotation tables read the one free word, which stands for any SRAM
// content as long as their SRAM pins agree, and the harness checks that.
module sram_256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
    assign read_data = table_window.sram_read_data;
endmodule

module table_window (
    input  logic        rst_n_free,
    input  logic        axil_rst_n_free,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    input  logic        s_axil_rready,

    input  logic [7:0]  status,
    input  logic [12:0] state,
    input  logic        table_busy,
    input  logic        table_read_enable,
    input  logic [7:0]  table_read_address,
    input  logic [63:0] sram_read_data
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk;
    logic axil_clk;
    logic rst_n;
    logic axil_rst_n;

    // Both resets keep their minimum length of 8 cycles. With a shorter core
    // reset the part register loaded on every edge does change the word that
    // the rotation table writes back.
    proof_environment u_environment (
        .rst_n_free      (rst_n_free),
        .axil_rst_n_free (axil_rst_n_free),
        .clk             (clk),
        .axil_clk        (axil_clk),
        .rst_n           (rst_n),
        .axil_rst_n      (axil_rst_n)
    );

    logic core_rst_sync_n;
    logic core_rst_n;
    logic core_in_reset;
    logic axil_rst_sync_n;
    logic axil_core_rst_n;
    logic axil_in_reset;

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n),
        .in_reset   (core_in_reset)
    );

    reset_sync u_axil_reset (
        .clk        (axil_clk),
        .reset_in_n (axil_rst_n),
        .rst_sync_n (axil_rst_sync_n),
        .rst_n      (axil_core_rst_n),
        .in_reset   (axil_in_reset)
    );

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        awready;
        logic        wready;
        logic [1:0]  bresp;
        logic        bvalid;
        logic        arready;
        logic [31:0] rdata;
        logic [1:0]  rresp;
        logic        rvalid;
        logic [11:0] config_subcarriers;
        logic [4:0]  config_shift;
        logic [7:0]  status_clear;
        logic        host_request;
        logic        host_write;
        logic [7:0]  host_address;
        logic        host_part;
        logic [19:0] host_write_data;
        logic [2:0]  host_write_strobe;
        logic        host_acknowledge;
        logic [19:0] host_read_data;
        logic [63:0] table_read_data;
    } side_t;

    side_t original;
    side_t mutant;

    register_file #(
        .LANES (2)
    ) u_original_file (
        .axil_clk           (axil_clk),
        .rst_n              (axil_core_rst_n),
        .rst_sync_n         (axil_rst_sync_n),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (original.awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (original.wready),
        .s_axil_bresp       (original.bresp),
        .s_axil_bvalid      (original.bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (original.arready),
        .s_axil_rdata       (original.rdata),
        .s_axil_rresp       (original.rresp),
        .s_axil_rvalid      (original.rvalid),
        .s_axil_rready      (s_axil_rready),
        .config_subcarriers (original.config_subcarriers),
        .config_shift       (original.config_shift),
        .status             (status),
        .status_clear       (original.status_clear),
        .state              (state),
        .core_in_reset      (core_in_reset),
        .host_request       (original.host_request),
        .host_write         (original.host_write),
        .host_address       (original.host_address),
        .host_part          (original.host_part),
        .host_write_data    (original.host_write_data),
        .host_write_strobe  (original.host_write_strobe),
        .host_acknowledge   (original.host_acknowledge),
        .host_read_data     (original.host_read_data)
    );

    rotation_table u_original_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .table_busy         (table_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (original.table_read_data),
        .host_request       (original.host_request),
        .host_write         (original.host_write),
        .host_address       (original.host_address),
        .host_part          (original.host_part),
        .host_write_data    (original.host_write_data),
        .host_write_strobe  (original.host_write_strobe),
        .host_acknowledge   (original.host_acknowledge),
        .host_read_data     (original.host_read_data)
    );

    register_file_mutant #(
        .LANES (2)
    ) u_mutant_file (
        .axil_clk           (axil_clk),
        .rst_n              (axil_core_rst_n),
        .rst_sync_n         (axil_rst_sync_n),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (mutant.awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (mutant.wready),
        .s_axil_bresp       (mutant.bresp),
        .s_axil_bvalid      (mutant.bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (mutant.arready),
        .s_axil_rdata       (mutant.rdata),
        .s_axil_rresp       (mutant.rresp),
        .s_axil_rvalid      (mutant.rvalid),
        .s_axil_rready      (s_axil_rready),
        .config_subcarriers (mutant.config_subcarriers),
        .config_shift       (mutant.config_shift),
        .status             (status),
        .status_clear       (mutant.status_clear),
        .state              (state),
        .core_in_reset      (core_in_reset),
        .host_request       (mutant.host_request),
        .host_write         (mutant.host_write),
        .host_address       (mutant.host_address),
        .host_part          (mutant.host_part),
        .host_write_data    (mutant.host_write_data),
        .host_write_strobe  (mutant.host_write_strobe),
        .host_acknowledge   (mutant.host_acknowledge),
        .host_read_data     (mutant.host_read_data)
    );

    rotation_table u_mutant_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .table_busy         (table_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (mutant.table_read_data),
        .host_request       (mutant.host_request),
        .host_write         (mutant.host_write),
        .host_address       (mutant.host_address),
        .host_part          (mutant.host_part),
        .host_write_data    (mutant.host_write_data),
        .host_write_strobe  (mutant.host_write_strobe),
        .host_acknowledge   (mutant.host_acknowledge),
        .host_read_data     (mutant.host_read_data)
    );

    // ------------------------------------------------------------------------
    // Outputs of the pair
    // ------------------------------------------------------------------------

    always_comb begin
        assert (mutant.awready == original.awready && mutant.wready == original.wready);
        assert (mutant.bresp == original.bresp && mutant.bvalid == original.bvalid);
        assert (mutant.arready == original.arready && mutant.rvalid == original.rvalid);
        assert (mutant.rdata == original.rdata && mutant.rresp == original.rresp);
        assert (mutant.config_subcarriers == original.config_subcarriers);
        assert (mutant.config_shift == original.config_shift);
        assert (mutant.status_clear == original.status_clear);
        assert (u_mutant_table.sram_enable == u_original_table.sram_enable);
        assert (u_mutant_table.sram_write == u_original_table.sram_write);
        assert (u_mutant_table.sram_address == u_original_table.sram_address);
        assert (u_mutant_table.sram_write_data == u_original_table.sram_write_data);
    end

endmodule
