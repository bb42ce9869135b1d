// Testbench top that prints, for every page, the edges of its first and last input beats, its status word and its page buffer half's release.
module half_release_probe;

  pdec_tb bench ();

  longint edge_count = 0;
  longint status_edge [longint];
  longint status_code [longint];
  longint release_edge [longint];
  longint status_count = 0;
  longint release_count [2] = '{0, 0};
  longint page_count = 0;
  logic   in_packet = 1'b0;
  logic   in_page = 1'b0;

  // Pages take the halves in turn, so page k is the (k / 2)th release of half k % 2.
  task automatic report(input longint page);
    if (status_edge.exists(page) && release_edge.exists(page))
      $display("PROBE page %0d half %0d code %0d status %0d release %0d after %0d", page, page % 2,
               status_code[page], status_edge[page], release_edge[page], release_edge[page] - status_edge[page]);
  endtask

  always @(posedge bench.clk) begin
    edge_count <= edge_count + 1;
    if (!bench.rst_n) begin
      in_packet = 1'b0;
      in_page = 1'b0;
      page_count = 0;
      status_count = 0;
      release_count = '{0, 0};
      status_edge.delete();
      release_edge.delete();
    end

    for (int h = 0; h < 2; h++) begin
      if (bench.dut.u_page_reader.half_release[h]) begin
        release_edge[2 * release_count[h] + h] = edge_count;
        report(2 * release_count[h] + h);
        release_count[h] = release_count[h] + 1;
      end
    end

    // First and last beats of pages. The first beat can be taken into the
    // input skid buffer before the half of the page two before is free, and
    // the rest wait for it.
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (!in_packet) begin
        in_page = !bench.s_axis_tuser[0];
        if (in_page) begin
          $display("PROBE page %0d first beat %0d", page_count, edge_count);
        end
      end
      if (in_page && bench.s_axis_tlast) begin
        $display("PROBE page %0d last beat %0d", page_count, edge_count);
        page_count = page_count + 1;
      end
      in_packet = !bench.s_axis_tlast;
    end

    if (bench.m_axis_meta_tvalid && bench.m_axis_meta_tready && bench.m_axis_meta_tuser == 4'd0) begin
      status_edge[status_count] = edge_count;
      status_code[status_count] = longint'(bench.m_axis_meta_tdata[7:0]);
      report(status_count);
      status_count = status_count + 1;
    end
  end

endmodule
