// Revision byte of ID, one tie-high and one tie-low cell per bit, placed side by side by the top's
// floorplan. Each output is wired to the cell that gives the value's bit, so a later change in metal
// steps the revision by moving an output from one cell of its pair to the other. The cells stay in
// synthesis and layout, the unused one of each pair included.
module mcs_rev_tie #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            (* dont_touch = "true" *) wire high;
            (* dont_touch = "true" *) wire low;

            (* dont_touch = "true" *)
            TIEHIx1_ASAP7_75t_R u_tie_hi (
                .H (high)
            );

            (* dont_touch = "true" *)
            TIELOx1_ASAP7_75t_R u_tie_lo (
                .L (low)
            );

            assign revision[bit_index] = VALUE[bit_index] ? high : low;
        end
    endgenerate

endmodule
