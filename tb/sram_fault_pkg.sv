package sram_fault_pkg;
  string stuck_path  = "";   // suffix of the model instance's %m path; "" = no fault
  int    stuck_word  = 0;
  int    stuck_bit   = 0;
  bit    stuck_value = 0;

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
  // u_u_wbuf.u_bank3.u_macro), so each level of stuck_path need only end the matching level.
  function automatic bit at_stuck_path(string path);
    string want[$];
    string have[$];
    int offset;
    if (stuck_path.len() == 0) return 1'b0;
    split_levels(stuck_path, want);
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
endpackage
