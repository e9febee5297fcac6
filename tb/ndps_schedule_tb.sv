// ============================================================================
// ndps_schedule_tb.sv
// Search times of both revisions over every tone range
// ============================================================================

module ndps_schedule_tb;

  import ndps_model::search_schedule;

  // cycles outside streaming (specification, section 4.2), less the
  // model's dispatch stagger that they already hold
  localparam int OUTSIDE = 704 - 8;

  task automatic scan();
    int grants [32];
    int held, wait_longest;
    int base, eco;
    int equal = 0, slower = 0, faster = 0, worst_difference = 0;
    int longest [2]   = '{0, 0};
    int at_first [2]  = '{0, 0};
    int at_tones [2]  = '{0, 0};
    int default_cycles [2];

    for (int first = 0; first < 4; first++)
      for (int span = 39; span < 1024; span++) begin
        int last = (first + span) % 1024;
        base = search_schedule(1, first, last, 0, grants, held, wait_longest);
        eco  = search_schedule(1, first, last, 1, grants, held, wait_longest);
        if (eco == base)
          equal++;
        else if (eco > base)
          slower++;
        else
          faster++;
        if (eco - base > worst_difference)
          worst_difference = eco - base;
        if (base > longest[0]) begin
          longest[0]  = base;
          at_first[0] = first;
          at_tones[0] = span + 1;
        end
        if (eco > longest[1]) begin
          longest[1]  = eco;
          at_first[1] = first;
          at_tones[1] = span + 1;
        end
      end

    for (int revision = 0; revision < 2; revision++)
      default_cycles[revision] = search_schedule(1, 524, 500, revision, grants, held, wait_longest);

    $display("SCAN job_order 1, %0d ranges: eco equal %0d, slower %0d, faster %0d, worst difference %0d",
             equal + slower + faster, equal, slower, faster, worst_difference);
    for (int revision = 0; revision < 2; revision++)
      $display("SCAN %s: default range %0d (report time %0d), longest %0d at TONE_FIRST %0d with %0d tones (report time %0d)",
               revision ? "eco " : "base", default_cycles[revision], default_cycles[revision] + OUTSIDE,
               longest[revision], at_first[revision], at_tones[revision], longest[revision] + OUTSIDE);
  endtask

  initial begin
    scan();
    $finish;
  end

endmodule
