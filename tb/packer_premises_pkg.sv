package packer_premises_pkg;
  // one entry for every packer that the checker is bound to
  string site[$];
  int    drop_half_count[$];
  int    clear_count[$];
  int    errors = 0;
  int    error_limit = 25;

  function automatic int attach(string path);
    site.push_back(path);
    drop_half_count.push_back(0);
    clear_count.push_back(0);
    return site.size() - 1;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("BENCH ERROR: %s", text);
  endfunction

  function automatic void report();
    int drop_half_total;
    int clear_total;
    drop_half_total = 0;
    clear_total = 0;
    if (site.size() == 0) begin
      $display("bench: packer premises not checked: the design has no msc_packer instance");
      return;
    end
    foreach (site[i]) begin
      $display("bench: packer premises at %s: DROP_HALF %0d, CLEAR %0d", site[i], drop_half_count[i],
               clear_count[i]);
      drop_half_total += drop_half_count[i];
      clear_total += clear_count[i];
    end
    $display("bench: packer premises at %0d packers: DROP_HALF %0d, CLEAR %0d, %0d broken", site.size(),
             drop_half_total, clear_total, errors);
    if (drop_half_total == 0 && clear_total == 0) begin
      $display("bench: packer premises: no packer was asked for DROP_HALF or CLEAR in this run");
    end
  endfunction
endpackage
