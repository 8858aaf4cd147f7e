// Deliberate test bug: drop_fsync is forced unknown after reset, so the four-state check must fail
// ============================================================================
// x_control_output.sv
// Unknown drop_fsync forced onto the testbench net
// ============================================================================

module x_control_output;

    initial begin
        #(5000);
        force adm_slice_tb.drop_fsync = 1'bx;
        #(1000);
        release adm_slice_tb.drop_fsync;
    end

endmodule

bind adm_slice_tb x_control_output u_x_control_output ();
