// Ingress port

module ingress
  import dbf_pkg::*;
#(
  // Port number, for the instance name only
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,
  input  logic port_open,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0] in_kind,
  output logic record_valid,
  output logic lookup_fresh,
  output record_t lookup_record,
  output logic side_valid,
  output record_t side_record,
  output strip_t side_strip,
  input  logic side_take,
  output logic config_valid,
  output config_t config_data,
  input  logic config_take,
  output logic format_error
);

  typedef enum logic [2:0] {
    SYNC = 3'd0,
    IDLE = 3'd1,
    RESYNC = 3'd2,
    STRIP0 = 3'd3,
    STRIP1 = 3'd4,
    CONFIG1 = 3'd5,
    FULL = 3'd6
  } parse_e;

  logic pin_valid;
  logic [127:0] pin_data;
  logic [1:0] pin_kind;
  logic [1:0] count;
  logic [1:0][127:0] queue_data;
  logic [1:0][1:0] queue_kind;
  logic head_valid;
  logic [127:0] head_data;
  logic [1:0] head_kind;
  logic pop;
  logic push;
  logic [1:0] count_next;
  parse_e state;
  parse_e state_next;
  logic [127:0] first_beat;
  logic [111:0] last_beat;
  logic load_record;
  logic load_first;
  logic load_last;
  logic error;
  logic head_record;
  logic head_strip;
  logic head_config0;
  logic head_config1;
  logic first_clk;
  logic last_clk;
  logic record_clk;
  logic [3:0] first_pic;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_kind <= in_kind;
  end

  // Skid queue behind the pin register
  assign head_valid = (count != 2'd0) | pin_valid;
  assign head_data = (count != 2'd0) ? queue_data[0] : pin_data;
  assign head_kind = (count != 2'd0) ? queue_kind[0] : pin_kind;
  assign push = pin_valid & ((count != 2'd0) | ~pop);
  assign count_next = count + {1'b0, push} - {1'b0, pop & (count != 2'd0)};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (count != 2'd0)) begin
      queue_data[0] <= (count == 2'd2) ? queue_data[1] : pin_data;
      queue_kind[0] <= (count == 2'd2) ? queue_kind[1] : pin_kind;
      queue_data[1] <= pin_data;
      queue_kind[1] <= pin_kind;
    end else if (push) begin
      queue_data[count[0]] <= pin_data;
      queue_kind[count[0]] <= pin_kind;
    end
  end

  // Keep ready registered: high while the queue can absorb every beat already in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= port_open & ({1'b0, count_next} + {2'b0, in_valid & in_ready} <= 3'd1);
    end
  end

  // Classify the head beat
  assign first_pic = first_beat[4:1];
  assign head_record = head_kind == BEAT_RECORD;
  assign head_strip = head_kind == BEAT_STRIP;
  assign head_config0 = (head_kind == BEAT_CONFIG) & ~head_data[0];
  assign head_config1 = (head_kind == BEAT_CONFIG) & head_data[0] & (head_data[4:1] == first_pic);

  // Parse packets
  always_comb begin
    state_next = state;
    pop = 1'b0;
    load_record = 1'b0;
    load_first = 1'b0;
    load_last = 1'b0;
    error = 1'b0;

    // Load the next side's record in the cycle the held side is taken
    if ((state == FULL) & side_take) begin
      if (head_valid & head_record) begin
        pop = 1'b1;
        load_record = 1'b1;
        state_next = STRIP0;
      end else begin
        state_next = IDLE;
      end
    end

    if (head_valid & (state != FULL)) begin
      case (state)
        SYNC: begin
          pop = 1'b1;
          if (head_config0) begin
            load_first = 1'b1;
            state_next = CONFIG1;
          end
        end
        STRIP0: begin
          pop = 1'b1;
          if (head_strip) begin
            load_first = 1'b1;
            state_next = STRIP1;
          end else begin
            error = 1'b1;
          end
        end
        STRIP1: begin
          pop = 1'b1;
          if (head_strip) begin
            if (side_take) begin
              state_next = IDLE;
            end else begin
              load_last = 1'b1;
              state_next = FULL;
            end
          end else begin
            error = 1'b1;
          end
        end
        CONFIG1: begin
          if (head_config1) begin
            pop = config_take;
            if (config_take) begin
              state_next = IDLE;
            end
          end else begin
            pop = 1'b1;
            error = 1'b1;
          end
        end
        default: begin
          pop = 1'b1;
          if (~head_record & ~head_config0 & (state == IDLE)) begin
            error = 1'b1;
          end
        end
      endcase

      // Start a new packet on a record or configuration beat 0, also after a beat out of place
      if (state != SYNC) begin
        if (error | (state == IDLE) | (state == RESYNC)) begin
          if (head_record) begin
            load_record = 1'b1;
            state_next = STRIP0;
          end else if (head_config0) begin
            load_first = 1'b1;
            state_next = CONFIG1;
          end else if (error) begin
            state_next = RESYNC;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SYNC;
      format_error <= 1'b0;
    end else begin
      state <= state_next;
      format_error <= error;
    end
  end

  // Side assembler: the record and the strip beats, or configuration beat 0
  clock_gate u_record_gate (
    .clk(clk),
    .enable(load_record),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    side_record <= head_data;
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(load_first),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= head_data;
  end

  // Keep the last strip beat of a side that waits, so that the skid buffer moves on to the next side
  clock_gate u_last_gate (
    .clk(clk),
    .enable(load_last),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_beat <= head_data[111:0];
  end

  // Offer the head beat to the tracker's lookup, fresh when it enters the assembler
  assign lookup_record = head_data;
  assign lookup_fresh = load_record;

  // Present a complete side or configuration
  assign record_valid = (state == STRIP0) | (state == STRIP1) | (state == FULL);
  assign side_valid = (state == FULL) | ((state == STRIP1) & head_valid & head_strip);
  assign side_strip = (state == FULL) ? {last_beat, first_beat} : {head_data[111:0], first_beat};
  assign config_valid = (state == CONFIG1) & head_valid & head_config1;
  assign config_data = {head_data, first_beat};

endmodule
