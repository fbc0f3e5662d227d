  // SAMPLE FIFO FILL
  // The core clock is stopped at the pin while the tuner keeps sending. The interface never stops
  // core_clk, but no specified input keeps the core from reading for eight words, and only a full
  // FIFO exercises the full flag and the read pointer that the tuner end compares it with.
  localparam int SAMPLE_FIFO_DEPTH = 8;

  int fifo_fill_stops = 0;
  int fifo_fill_lost = 0;

  task automatic stop_core_clock();
    @(negedge core_clk);
    core_run = 1'b0;
    #(core_period);
  endtask

  // Each stop starts with the FIFO empty, takes the next eight words into it and loses 1 to 3 more.
  // The core clock returns just after the last lost word, so the following word has 16 tuner edges
  // in which the core empties the FIFO and the tuner end sees its read pointer. Each stop moves
  // the read pointer by 9 or 10, so eight of them reach both halves of its range.
  task automatic fill_sample_fifo(input int stops);
    for (int k = 0; k < stops; k++) begin
      int first;
      int lost;
      lost = random_range(RANDOM_TEST, 1, 3);
      wait_tuner_phase(16);
      wait_cycles(30);
      stop_core_clock();
      first = tuner_sent.size();
      while (tuner_sent.size() < first + SAMPLE_FIFO_DEPTH + lost) begin
        @(posedge tuner_side_clk);
        #0.5;
      end
      core_run = 1'b1;
      repeat (lost) begin
        tuner_sent.delete(first + SAMPLE_FIFO_DEPTH);
        tuner_sent_time.delete(first + SAMPLE_FIFO_DEPTH);
      end
      fifo_fill_stops++;
      fifo_fill_lost += lost;
      wait_tuner_words(random_range(RANDOM_TEST, 0, 1));
    end
    note($sformatf("%0d core clock stops filled the sample FIFO, %0d words lost at the full FIFO",
                   fifo_fill_stops, fifo_fill_lost));
  endtask
