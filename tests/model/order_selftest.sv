// Picture order self-test

module order_selftest;
  import stitch_model::*;

  int failures = 0;

  task automatic expect_equal(string what, int actual, int expected);
    if (actual != expected) begin
      $display("  FAIL %s: %0d, expected %0d", what, actual, expected);
      failures++;
    end
  endtask

  function automatic int last_taken(picture_order order);
    return (order.taken.size() > 0) ? order.taken[order.taken.size() - 1] : -1;
  endfunction

  initial begin
    picture_order order;

    // Take the first copy whatever its number, then only the picture that follows
    $display("order: first copy and sequence");
    order = new();
    order.arrive(0, 9);
    expect_equal("first copy taken", last_taken(order), 9);
    order.arrive(1, 11);
    expect_equal("copy two ahead waits", order.waiting_pic.size(), 1);
    order.arrive(2, 10);
    expect_equal("next copy taken", last_taken(order), 10);
    expect_equal("copy two ahead still waits", order.waiting_pic.size(), 1);
    order.retire(9);
    expect_equal("copy taken once the current is done", last_taken(order), 11);

    // Hold a third picture while the current is open, even when the next is done
    $display("order: third picture behind a done next picture");
    order = new();
    order.arrive(0, 3);
    order.arrive(2, 4);
    order.retire(4);
    order.arrive(3, 5);
    expect_equal("third picture waits", order.waiting_pic.size(), 1);
    expect_equal("next entry kept", int'(order.in_table(4)), 1);
    expect_equal("current still oldest", order.oldest(), 3);
    order.arrive(1, 3);
    expect_equal("second copy of the current taken", order.waiting_pic.size(), 1);
    order.retire(3);
    expect_equal("third picture taken once the current is done", last_taken(order), 5);
    expect_equal("done next freed with the current", int'(order.in_table(4)), 0);
    expect_equal("table after both", order.entries.size(), 1);

    // Free a refused next picture's entry at once
    $display("order: refused pictures hold no place");
    order = new();
    order.arrive(0, 3);
    order.arrive(1, 4);
    order.drop(4, 3);
    order.arrive(2, 5);
    expect_equal("picture after a refused next taken", last_taken(order), 5);
    order.drop(3, 4);
    order.retire(5);
    expect_equal("table empty", order.entries.size(), 0);

    // Discard a late copy of the last refused picture, and drop an older one as stale
    $display("order: late copies");
    order = new();
    order.arrive(0, 5);
    order.drop(5, 3);
    order.arrive(1, 6);
    order.arrive(2, 5);
    expect_equal("late copy discarded", order.discarded_pic.size(), 1);
    expect_equal("late copy not stale", order.stale_pic.size(), 0);
    expect_equal("code of the refusal", order.last_refused_code, 3);
    order.retire(6);
    order.arrive(0, 7);
    order.drop(7, 2);
    order.arrive(3, 5);
    expect_equal("copy of an earlier refused picture stale", order.stale_pic.size(), 1);
    order.arrive(2, 7);
    expect_equal("late copy after a mismatch discarded", order.discarded_pic.size(), 2);
    expect_equal("code of the mismatch", order.last_refused_code, 2);

    // Take a returning core's copy of the table's picture however long it sat out
    $display("order: a core returns after 8 to 14 pictures");
    for (int gap = 8; gap <= 14; gap++) begin
      order = new();
      order.arrive(0, 0);
      order.arrive(1, 0);
      order.retire(0);
      for (int n = 1; n <= gap; n++) begin
        order.arrive(1, n % 16);
        order.arrive(2, n % 16);
        order.retire(n % 16);
      end
      order.arrive(1, (gap + 1) % 16);
      order.arrive(0, (gap + 1) % 16);
      expect_equal($sformatf("returning copy after %0d pictures not stale", gap), order.stale_pic.size(), 0);
      expect_equal($sformatf("returning copy after %0d pictures taken", gap), order.waiting_pic.size(), 0);
    end

    // Drop a copy that is 1 to 7 behind the last picture taken, and hold one 8 ahead
    $display("order: stale and far copies");
    order = new();
    order.arrive(0, 12);
    order.retire(12);
    for (int behind = 1; behind <= 7; behind++)
      order.arrive(1, (12 - behind) & 15);
    expect_equal("copies 1 to 7 behind stale", order.stale_pic.size(), 7);
    order.arrive(2, (12 + 8) & 15);
    expect_equal("copy 8 ahead stale", order.stale_pic.size(), 8);
    order.arrive(3, 15);
    expect_equal("copy 3 ahead waits", order.waiting_pic.size(), 1);

    if (failures == 0)
      $display("ORDER PASS");
    else
      $display("ORDER FAIL: %0d checks", failures);
    $finish;
  end

endmodule
