// Top-level testbench wrapper that writes every beat accepted on the stream for the performance model.
module bench_capture;

  civet_drp_tb bench ();

  string path;
  int    beats_file;

  initial begin
    if (!$value$plusargs("beats_out=%s", path)) begin
      path = "bench_beats.hex";
    end
    beats_file = $fopen(path, "w");
    if (beats_file == 0) begin
      $fatal(1, "bench_capture: cannot write %s", path);
    end
  end

  // ACCEPTED BEATS
  // One {last, keep[7:0], data[255:0]} word a line, the format that model/drp_ref.py reads.
  // A lane is kept when all four of its TKEEP bits are set.
  always @(posedge bench.core_clk) begin
    logic [7:0] keep;
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      for (int lane = 0; lane < 8; lane++) begin
        keep[lane] = &bench.s_axis_tkeep[4*lane +: 4];
      end
      $fwrite(beats_file, "%h\n", {bench.s_axis_tlast, keep, bench.s_axis_tdata});
    end
  end

  final begin
    $fclose(beats_file);
  end

endmodule
