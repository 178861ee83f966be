package sram_fault_pkg;
  string stuck_path  = "";   // suffix of the model instance's %m path; "" = no fault
  int    stuck_word  = 0;
  int    stuck_bit   = 0;
  bit    stuck_value = 0;

  // Coupling faults, each a suffix of the model instance's %m path. A write that takes bit
  // coupling_bit of the aggressor word to the trigger value sets the same bit of the victim word to
  // the forced value. Only a March element that walks the words in its stated order finds every one.
  string coupling_path[$];
  int    coupling_aggressor[$];
  int    coupling_victim[$];
  int    coupling_bit[$];
  bit    coupling_trigger[$];
  bit    coupling_forced[$];
  int    coupling_version = 0;

  function automatic void add_coupling(string path, int aggressor, int victim, int bit_index, bit trigger,
                                       bit forced);
    coupling_path.push_back(path);
    coupling_aggressor.push_back(aggressor);
    coupling_victim.push_back(victim);
    coupling_bit.push_back(bit_index);
    coupling_trigger.push_back(trigger);
    coupling_forced.push_back(forced);
    coupling_version++;
  endfunction

  function automatic void clear_couplings();
    coupling_path.delete();
    coupling_aggressor.delete();
    coupling_victim.delete();
    coupling_bit.delete();
    coupling_trigger.delete();
    coupling_forced.delete();
    coupling_version++;
  endfunction

  // hierarchy levels of a path, without the escapes of a netlist's names
  function automatic void split_levels(string path, ref string levels[$]);
    string level;
    level = "";
    levels.delete();
    for (int i = 0; i < path.len(); i++) begin
      byte character;
      character = path.getc(i);
      if (character == "\\" || character == " ") continue;
      if (character == ".") begin
        levels.push_back(level);
        level = "";
      end else begin
        level = {level, string'(character)};
      end
    end
    levels.push_back(level);
  endfunction

  // A netlist flattens and renames the macros' instances (u_wbuf.u_bank3.u_macro may become
  // u_u_wbuf.u_bank3.u_macro), so each level of a fault site need only end the matching level.
  function automatic bit at_site(string site, string path);
    string want[$];
    string have[$];
    int offset;
    if (site.len() == 0) return 1'b0;
    split_levels(site, want);
    split_levels(path, have);
    if (want.size() > have.size()) return 1'b0;
    offset = have.size() - want.size();
    foreach (want[i]) begin
      string level;
      level = have[offset + i];
      if (want[i].len() > level.len()) return 1'b0;
      if (level.substr(level.len() - want[i].len(), level.len() - 1) != want[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit at_stuck_path(string path);
    return at_site(stuck_path, path);
  endfunction

  // the coupling faults whose site matches an instance
  function automatic void couplings_at(string path, ref int sites[$]);
    sites.delete();
    foreach (coupling_path[i]) if (at_site(coupling_path[i], path)) sites.push_back(i);
  endfunction
endpackage
