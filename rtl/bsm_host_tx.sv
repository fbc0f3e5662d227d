// Host output stream: result arbitration and packetizer.
module bsm_host_tx (
  input  logic        clk,
  input  logic        rst_n,

  // HOST OUTPUT STREAM
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  // READ REQUESTS
  input  logic        read_request,
  input  logic [15:0] read_addr,
  input  logic [7:0]  read_length,
  output logic        read_free,
  output logic        read_start,
  output logic [15:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,

  // RESULT ENABLES
  input  logic        event_enable,
  input  logic        report_enable,

  // RESULTS
  input  logic        event_valid,
  input  logic [3:0]  event_code,
  input  logic [27:0] event_data,
  input  logic        scch_valid,
  input  logic [31:0] scch_word,
  input  logic        pids_valid,
  input  logic [79:0] pids_frame,
  input  logic        pids_crc_ok,
  input  logic        report_valid,
  input  logic [31:0] report_word,

  // COUNTER
  output logic [31:0] results_dropped
);

  localparam logic [2:0] TYPE_READ_DATA    = 3'd1;
  localparam logic [2:0] TYPE_EVENT        = 3'd2;
  localparam logic [2:0] TYPE_CONTROL_WORD = 3'd3;
  localparam logic [2:0] TYPE_PIDS         = 3'd4;
  localparam logic [2:0] TYPE_QUALITY      = 3'd5;

  typedef enum logic [1:0] {
    ZERO_RUN,
    IDLE,
    BODY
  } packet_state_t;

  // ISSUE CONTROL
  // A word is issued into the pipe stage, then goes to the output register
  // or waits in a two-word queue. Issue looks only at the queue and the pipe
  // stage, so host_out_ready reaches nothing but the last stage.
  packet_state_t state;
  logic [1:0]    queue_count;
  logic          pipe_valid;
  logic          issue_ok;
  logic          issue;
  logic          any_request;

  assign issue_ok = (queue_count == 2'd0) | ((queue_count == 2'd1) & !pipe_valid);
  assign issue = issue_ok & ((state == ZERO_RUN) | (state == BODY) | ((state == IDLE) & any_request));

  // HOLDING REGISTERS
  logic        read_full;
  logic [15:0] read_addr_held;
  logic [7:0]  read_length_held;
  logic        event_full;
  logic [31:0] event_held;
  logic        scch_full;
  logic [31:0] scch_held;
  logic        pids_full;
  logic [79:0] pids_held;
  logic        pids_crc_held;
  logic        report_full;
  logic [31:0] report_held;

  logic [2:0]  current;
  logic [7:0]  remaining;
  logic [1:0]  word_index;
  logic        last_word;
  logic        start;
  logic        finish;
  logic        event_free;
  logic        scch_free;
  logic        pids_free;
  logic        report_free;

  assign any_request = read_full | event_full | scch_full | pids_full | report_full;
  assign start = issue & (state == IDLE);
  assign last_word = remaining == 8'd1;
  assign finish = issue & (state == BODY) & last_word;
  assign event_free = finish & (current == TYPE_EVENT);
  assign scch_free = finish & (current == TYPE_CONTROL_WORD);
  assign pids_free = finish & (current == TYPE_PIDS);
  assign report_free = finish & (current == TYPE_QUALITY);

  // A source may take a new result in the cycle its last word is issued.
  logic event_arrive;
  logic scch_arrive;
  logic pids_arrive;
  logic report_arrive;
  logic event_take;
  logic scch_take;
  logic pids_take;
  logic report_take;
  logic event_drop;
  logic scch_drop;
  logic pids_drop;
  logic report_drop;

  assign event_arrive = event_valid & event_enable;
  assign scch_arrive = scch_valid & event_enable;
  assign pids_arrive = pids_valid & event_enable;
  assign report_arrive = report_valid & report_enable;
  assign event_take = event_arrive & (!event_full | event_free);
  assign scch_take = scch_arrive & (!scch_full | scch_free);
  assign pids_take = pids_arrive & (!pids_full | pids_free);
  assign report_take = report_arrive & (!report_full | report_free);
  assign event_drop = event_arrive & !event_take;
  assign scch_drop = scch_arrive & !scch_take;
  assign pids_drop = pids_arrive & !pids_take;
  assign report_drop = report_arrive & !report_take;

  // ARBITRATION
  logic [2:0] chosen;

  always_comb begin
    if (read_full)
      chosen = TYPE_READ_DATA;
    else if (event_full)
      chosen = TYPE_EVENT;
    else if (scch_full)
      chosen = TYPE_CONTROL_WORD;
    else if (pids_full)
      chosen = TYPE_PIDS;
    else
      chosen = TYPE_QUALITY;
  end

  logic [7:0] chosen_length;

  always_comb begin
    case (chosen)
      TYPE_READ_DATA: chosen_length = read_length_held;
      TYPE_PIDS:      chosen_length = 8'd3;
      default:        chosen_length = 8'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full <= 1'b0;
      read_addr_held <= 16'd0;
      read_length_held <= 8'd0;
      event_full <= 1'b0;
      scch_full <= 1'b0;
      pids_full <= 1'b0;
      report_full <= 1'b0;
    end else begin
      if (read_request) begin
        read_full <= 1'b1;
        read_addr_held <= read_addr;
        read_length_held <= read_length;
      end else if (read_start) begin
        read_full <= 1'b0;
      end
      event_full <= event_take | (event_full & !event_free);
      scch_full <= scch_take | (scch_full & !scch_free);
      pids_full <= pids_take | (pids_full & !pids_free);
      report_full <= report_take | (report_full & !report_free);
    end
  end

  always_ff @(posedge clk) begin
    if (event_take)
      event_held <= {event_code, event_data};
    if (scch_take)
      scch_held <= scch_word;
    if (pids_take) begin
      pids_held <= pids_frame;
      pids_crc_held <= pids_crc_ok;
    end
    if (report_take)
      report_held <= report_word;
  end

  assign read_free = !read_full;
  assign read_start = start & (chosen == TYPE_READ_DATA);

  // PACKET SEQUENCE
  logic [7:0]  zero_count;
  logic [15:0] stream_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ZERO_RUN;
      zero_count <= 8'd0;
      current <= TYPE_READ_DATA;
      remaining <= 8'd0;
      word_index <= 2'd0;
      stream_addr <= 16'd0;
    end else if (issue) begin
      case (state)
        ZERO_RUN: begin
          zero_count <= zero_count + 8'd1;
          if (zero_count == 8'd255)
            state <= IDLE;
        end
        IDLE: begin
          state <= BODY;
          current <= chosen;
          remaining <= chosen_length;
          word_index <= 2'd0;
          stream_addr <= read_addr_held;
        end
        default: begin
          remaining <= remaining - 8'd1;
          word_index <= word_index + 2'd1;
          stream_addr <= stream_addr + 16'd1;
          if (last_word)
            state <= IDLE;
        end
      endcase
    end
  end

  assign reg_rd_addr = stream_addr;

  // WORD SELECT
  logic [31:0] header_word;
  logic [31:0] payload_word;
  logic [31:0] issue_word;
  logic        issue_read;

  assign header_word = {1'b0, chosen, chosen_length, 4'd0, (chosen == TYPE_READ_DATA) ? read_addr_held : 16'd0};

  always_comb begin
    case (current)
      TYPE_EVENT:        payload_word = event_held;
      TYPE_CONTROL_WORD: payload_word = scch_held;
      TYPE_QUALITY:      payload_word = report_held;
      default: begin
        case (word_index)
          2'd0:    payload_word = pids_held[79:48];
          2'd1:    payload_word = pids_held[47:16];
          default: payload_word = {pids_held[15:0], 15'd0, pids_crc_held};
        endcase
      end
    endcase
  end

  always_comb begin
    case (state)
      ZERO_RUN: issue_word = 32'd0;
      IDLE:     issue_word = header_word;
      default:  issue_word = payload_word;
    endcase
  end

  assign issue_read = (state == BODY) & (current == TYPE_READ_DATA);

  // PIPE STAGE
  // Register reads return one cycle after reg_rd_addr, so the read data joins
  // the word stream here.
  logic        pipe_read;
  logic [31:0] pipe_data;
  logic [31:0] pipe_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      pipe_read <= 1'b0;
    end else begin
      pipe_valid <= issue;
      pipe_read <= issue & issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      pipe_data <= issue_word;
  end

  assign pipe_word = pipe_read ? reg_rd_data : pipe_data;

  // QUEUE AND OUTPUT REGISTER
  logic [31:0] queue_head;
  logic [31:0] queue_tail;
  logic        out_load;
  logic        from_queue;
  logic        queue_pop;
  logic        queue_push;

  assign out_load = !host_out_valid | host_out_ready;
  assign from_queue = queue_count != 2'd0;
  assign queue_pop = out_load & from_queue;
  assign queue_push = pipe_valid & !(out_load & !from_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_out_valid <= 1'b0;
      host_out_data <= 32'd0;
    end else if (out_load) begin
      host_out_valid <= from_queue | pipe_valid;
      if (from_queue | pipe_valid)
        host_out_data <= from_queue ? queue_head : pipe_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_count == 2'd2)
        queue_head <= queue_tail;
      else
        queue_head <= pipe_word;
      queue_tail <= pipe_word;
    end else if (queue_push) begin
      if (queue_count == 2'd0)
        queue_head <= pipe_word;
      queue_tail <= pipe_word;
    end
  end

  // DROPPED RESULTS
  logic [2:0]  drop_count;
  logic [32:0] dropped_sum;

  assign drop_count = {2'd0, event_drop} + {2'd0, scch_drop} + {2'd0, pids_drop} + {2'd0, report_drop};
  assign dropped_sum = {1'b0, results_dropped} + {30'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      results_dropped <= 32'd0;
    else if (dropped_sum[32])
      results_dropped <= 32'hffff_ffff;
    else
      results_dropped <= dropped_sum[31:0];
  end

endmodule
