// pins of one partition instance for the held-run check of mcs_tb. It is bound by module name, because the
// instance names differ between the RTL and the netlists, and its number is the digit after "unpack". A design
// flattened into one module, as in the sign-off's mutant build of the top, has no instance to bind to
module mcs_tb_partition_pins (
  input wire [0:0] rst_core_n,
  input wire [0:0] fw_valid,
  input wire [8:0] fw_line,
  input wire [0:0] cmd_valid,
  input wire [63:0] cmd_data,
  input wire [0:0] cmd_ready,
  input wire [0:0] free_valid,
  input wire [6:0] free_base,
  input wire [6:0] free_last
);

  int index = -1;
  string path = "";

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 6 < path.len(); k++) begin
      if (path.substr(k, k + 5) == "unpack" && path[k + 6] >= "0" && path[k + 6] <= "3") begin
        index = path[k + 6] - "0";
      end
    end
    if (index < 0 || mcs_tb.part_bound[index]) begin
      $error("held-run check: partition pins at %s have no number of their own", path);
    end else begin
      mcs_tb.part_bound[index] = 1'b1;
    end
  end

  always @* begin
    if (index >= 0) begin
      mcs_tb.part_reset_n[index] = rst_core_n;
      mcs_tb.part_fill[index] = fw_valid;
      mcs_tb.part_fill_line[index] = fw_line;
      mcs_tb.part_cmd_valid[index] = cmd_valid;
      mcs_tb.part_cmd_data[index] = cmd_data;
      mcs_tb.part_cmd_ready[index] = cmd_ready;
      mcs_tb.part_free[index] = free_valid;
      mcs_tb.part_free_base[index] = free_base;
      mcs_tb.part_free_last[index] = free_last;
    end
  end

endmodule

bind mcs_unpack mcs_tb_partition_pins u_held_run_pins (
  .rst_core_n (rst_core_n),
  .fw_valid   (fw_valid),
  .fw_line    (fw_line),
  .cmd_valid  (cmd_valid),
  .cmd_data   (cmd_data),
  .cmd_ready  (cmd_ready),
  .free_valid (free_valid),
  .free_base  (free_base),
  .free_last  (free_last)
);
