// Configuration table against its mutants

`timescale 1ns / 1ps

module tilings_tb;
  import dbf_pkg::*;

  localparam int MAX_CYCLES = 200;
  localparam int QUIET_CYCLES = 4;
  localparam int SHOWN_DISAGREEMENTS = 3;

  typedef struct packed {
    logic [3:0] config_take;
    picture_t [1:0] pictures;
    logic current;
    logic [3:0] discard_valid;
    logic [3:0][3:0] discard_pic;
    logic error_valid;
    logic [3:0] error_code;
    logic [3:0] error_pic;
    logic [1:0] error_port;
  } observed_t;

  logic clk = 1'b0;
  logic rst;
  logic [3:0] config_valid;
  config_t [3:0] config_data;
  logic [1:0] retire;
  logic error_take;

  // Reference copy
  observed_t reference;

  config_table u_reference (
    .clk(clk),
    .rst(rst),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_take(reference.config_take),
    .retire(retire),
    .entry_busy(2'b00),
    .pictures(reference.pictures),
    .current(reference.current),
    .discard_valid(reference.discard_valid),
    .discard_pic(reference.discard_pic),
    .error_made(),
    .error_valid(reference.error_valid),
    .error_code(reference.error_code),
    .error_pic(reference.error_pic),
    .error_port(reference.error_port),
    .error_take(error_take)
  );

  // Mutated copies, one instance each, and their names
  `include "mutants.svh"

  always #5 clk = ~clk;

  // Totals over the file
  int total;
  int accepted_count;
  int refused_count;
  int disagreements;
  int differences [MUTANTS];

  // Name the fields that differ
  function automatic string differing(input observed_t a, input observed_t b);
    string text;
    text = "";
    if (a.config_take != b.config_take) text = {text, " config_take"};
    for (int e = 0; e < 2; e++) begin
      if (a.pictures[e].state != b.pictures[e].state) text = {text, $sformatf(" pictures[%0d].state", e)};
      if (a.pictures[e].spans != b.pictures[e].spans) text = {text, $sformatf(" pictures[%0d].spans", e)};
      if (a.pictures[e].points != b.pictures[e].points) text = {text, $sformatf(" pictures[%0d].points", e)};
      if (a.pictures[e].owners != b.pictures[e].owners) text = {text, $sformatf(" pictures[%0d].owners", e)};
    end
    if (a.current != b.current) text = {text, " current"};
    if ((a.discard_valid != b.discard_valid) | (a.discard_pic != b.discard_pic)) text = {text, " discard"};
    if ((a.error_valid != b.error_valid) | (a.error_code != b.error_code) | (a.error_pic != b.error_pic)
        | (a.error_port != b.error_port)) begin
      text = {text, " error"};
    end
    if (text == "") text = " other picture fields";
    return text;
  endfunction

  function automatic string region_text(input region_t r);
    if (!r.valid) return "-";
    return $sformatf("core%0d:[%0d,%0d)x[%0d,%0d)", r.owner, r.x0, r.x1, r.y0, r.y1);
  endfunction

  // Crossing point lookups of the reference
  int lookups;
  int lookups_found;
  int lookups_second;
  int second_accepted;
  logic second_seen;

  always @(negedge clk) begin
    if (!rst & u_reference.end_valid) begin
      lookups++;
      if (u_reference.point_found) lookups_found++;
      if (u_reference.pictures[u_reference.build_entry].points[1].valid) begin
        lookups_second++;
        second_seen = 1'b1;
      end
    end
  end

  // State of the configuration under test
  int line;
  int width;
  int height;
  config_t value;
  int refusals;
  int other_events;

  // Offer a configuration on some ports until every copy is taken, no build is open and the events have left.
  // Every output of every mutant is compared with the reference in every cycle.
  task automatic offer(input config_t packet, input logic [3:0] ports);
    logic [3:0] taken;
    int cycle;
    int quiet;

    for (int q = 0; q < 4; q++) config_data[q] = packet;
    config_valid = ports;
    quiet = 0;
    cycle = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      cycle++;
      if (cycle > MAX_CYCLES) begin
        $display("tilings_tb: FAIL line %0d: no end after %0d cycles", line, MAX_CYCLES);
        $finish;
      end

      // Compare every mutant until its first difference. Registers without reset carry a difference into the
      // next configuration, so later ones would not be counted fairly.
      for (int m = 0; m < MUTANTS; m++) begin
        if ((observed[m] != reference) & (differences[m] == 0)) begin
          differences[m]++;
          $display("tilings_tb: DIFFERENCE %s line %0d cycle %0d, %0dx%0d units, regions %s %s %s %s:%s",
                   names[m], line, cycle, width, height, region_text(value.region0),
                   region_text(value.region1), region_text(value.region2), region_text(value.region3),
                   differing(reference, observed[m]));
        end
      end

      // Count the events
      if (reference.error_valid) begin
        if (reference.error_code == ERROR_REFUSED) refusals++;
        else other_events++;
      end
      taken = config_valid & reference.config_take;
      if ((config_valid == '0) & ~reference.error_valid & (reference.pictures[0].state != PICTURE_BUILD)
          & (reference.pictures[1].state != PICTURE_BUILD)) begin
        quiet++;
      end else begin
        quiet = 0;
      end

      // Drop a copy after the edge that takes it
      @(posedge clk);
      #1;
      config_valid = config_valid & ~taken;
    end
  endtask

  initial begin
    string vectors;
    int file;
    int fields;
    logic ended;
    int pic;
    int expected;
    int region_fields [4][6];
    region_t [3:0] regions;
    config_t filler;
    logic [3:0] ports;
    logic behind;
    logic accepted;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("tilings_tb: FAIL no +vectors file");
      $finish;
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("tilings_tb: FAIL cannot open %s", vectors);
      $finish;
    end

    rst = 1'b1;
    config_valid = '0;
    config_data = '0;
    retire = '0;
    error_take = 1'b1;
    total = 0;
    accepted_count = 0;
    refused_count = 0;
    disagreements = 0;
    lookups = 0;
    lookups_found = 0;
    lookups_second = 0;
    second_accepted = 0;
    for (int m = 0; m < MUTANTS; m++) differences[m] = 0;
    line = 0;

    ended = 1'b0;
    while (!ended) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       pic, width, height, expected,
                       region_fields[0][0], region_fields[0][1], region_fields[0][2], region_fields[0][3],
                       region_fields[0][4], region_fields[0][5],
                       region_fields[1][0], region_fields[1][1], region_fields[1][2], region_fields[1][3],
                       region_fields[1][4], region_fields[1][5],
                       region_fields[2][0], region_fields[2][1], region_fields[2][2], region_fields[2][3],
                       region_fields[2][4], region_fields[2][5],
                       region_fields[3][0], region_fields[3][1], region_fields[3][2], region_fields[3][3],
                       region_fields[3][4], region_fields[3][5]);
      if (fields <= 0) begin
        ended = 1'b1;
      end else begin
        line++;
        if (fields != 28) begin
          $display("tilings_tb: FAIL line %0d of %s has %0d fields", line, vectors, fields);
          $finish;
        end

        // Pack the configuration, both beats
        for (int i = 0; i < 4; i++) begin
          regions[i] = '{valid: 1'(region_fields[i][0]), owner: 2'(region_fields[i][1]),
                         x0: 10'(region_fields[i][2]), y0: 10'(region_fields[i][3]),
                         x1: 10'(region_fields[i][4]), y1: 10'(region_fields[i][5])};
        end
        value = '0;
        value.beat1 = 1'b1;
        value.pic = 4'(pic);
        value.pic1 = 4'(pic);
        value.width = 10'(width);
        value.height = 10'(height);
        value.region0 = regions[0];
        value.region1 = regions[1];
        value.region2 = regions[2];
        value.region3 = regions[3];

        // Every owner sends its copy; with no owner, core 0 does
        ports = '0;
        for (int i = 0; i < 4; i++) begin
          if (regions[i].valid) ports[regions[i].owner] = 1'b1;
        end
        if (ports == '0) ports = 4'b0001;

        // Reset both copies between configurations
        @(negedge clk);
        rst = 1'b1;
        config_valid = '0;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        other_events = 0;
        second_seen = 1'b0;

        // Every other configuration is built in the second table entry, behind a one-region picture
        behind = line % 2 == 0;
        if (behind) begin
          filler = '0;
          filler.beat1 = 1'b1;
          filler.pic = 4'(pic) - 4'd1;
          filler.pic1 = filler.pic;
          filler.width = 10'(width);
          filler.height = 10'(height);
          filler.region0 = '{valid: 1'b1, owner: 2'd0, x0: 10'd0, y0: 10'd0, x1: 10'(width), y1: 10'(height)};
          refusals = 0;
          offer(filler, 4'b0001);
          if ((refusals != 0) | (reference.pictures[0].state != PICTURE_ACTIVE)) begin
            $display("tilings_tb: FAIL line %0d: the one-region picture was not taken", line);
            $finish;
          end
        end
        refusals = 0;
        offer(value, ports);

        // Verdict of the reference copy
        accepted = reference.pictures[32'(behind)].state == PICTURE_ACTIVE;
        if (behind & (reference.pictures[0].state != PICTURE_ACTIVE)) begin
          $display("tilings_tb: FAIL line %0d: the one-region picture was lost", line);
          $finish;
        end
        if (other_events != 0) begin
          $display("tilings_tb: FAIL line %0d: %0d events other than refusals", line, other_events);
          $finish;
        end
        if (accepted & (refusals != 0)) begin
          $display("tilings_tb: FAIL line %0d: accepted and refused", line);
          $finish;
        end
        if (!accepted & (refusals != $countones(ports))) begin
          $display("tilings_tb: FAIL line %0d: %0d refusals for %0d copies", line, refusals, $countones(ports));
          $finish;
        end
        total++;
        if (accepted) accepted_count++;
        else refused_count++;
        if (accepted & second_seen) second_accepted++;
        if (32'(accepted) != expected) begin
          disagreements++;
          if (disagreements <= SHOWN_DISAGREEMENTS) begin
            $display("tilings_tb: RULES line %0d: %0dx%0d units, regions %s %s %s %s: table %s, rules %s",
                     line, width, height, region_text(value.region0), region_text(value.region1),
                     region_text(value.region2), region_text(value.region3), accepted ? "accepts" : "refuses",
                     (expected != 0) ? "accept" : "refuse");
          end
        end
        if (total % 25000 == 0) begin
          $display("tilings_tb: %0d configurations", total);
        end
      end
    end
    $fclose(file);

    $display("tilings_tb: configurations %0d accepted %0d refused %0d rule_disagreements %0d",
             total, accepted_count, refused_count, disagreements);
    $display("tilings_tb: lookups %0d found %0d second_recorded %0d second_accepted %0d", lookups, lookups_found,
             lookups_second, second_accepted);
    for (int m = 0; m < MUTANTS; m++) begin
      $display("tilings_tb: mutant %s told_apart %0d", names[m], differences[m]);
    end
    $display("tilings_tb: END");
    $finish;
  end

endmodule
