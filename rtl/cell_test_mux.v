module cell_test_mux (
    input  clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

    wire functional_mode;

    // the select is static in each mode, so only the AND-OR cell sits on the clock path
    INVx1_ASAP7_75t_R u_select_inv (
        .A(test_mode),
        .Y(functional_mode)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1(test_mode),
        .A2(scan_clk),
        .B1(functional_mode),
        .B2(clk),
        .Y(clk_out)
    );

endmodule
