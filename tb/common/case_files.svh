// Case files

  // The bench declares case_lanes, CASE_LINES words deep, ahead of this file.

  string case_name;
  bit case_armed;
  bit case_active;
  longint case_base;
  longint case_cycles;

  class case_action;
    longint cycle;
    string kind;
    logic [31:0] arg [9];
    string text;
  endclass

  // fail on a case file that cannot be opened
  function automatic bit case_file_found(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s missing", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Read a case's lane words and open its text. The handle is 0 where a file
  // is missing.
  function automatic int open_case(input string name);
    int fd;
    string path;
    case_name = name;
    for (int i = 0; i < CASE_LINES; i++) case_lanes[i] = '0;
    path = {case_dir, "/", name, ".hex"};
    if (!case_file_found(path)) return 0;
    $readmemh(path, case_lanes);
    path = {case_dir, "/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s missing", path));
    case_cycles = -1;
    return fd;
  endfunction

  // Give the next line of the text for the bench to parse, with its first
  // word. Blank lines and comments are skipped, and the length is taken here.
  function automatic bit next_case_line(input int fd, output string line, output string word);
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      void'($sscanf(line, "%s", word));
      if (word == "cycles") begin
        void'($sscanf(line, "cycles %d", case_cycles));
        continue;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // an action line's cycle and kind, with its arguments cleared
  function automatic case_action new_action(input string line);
    case_action action;
    longint cycle;
    string kind;
    action = new();
    foreach (action.arg[k]) action.arg[k] = '0;
    void'($sscanf(line, "at %d %s", cycle, kind));
    action.cycle = cycle;
    action.kind = kind;
    return action;
  endfunction

  function automatic case_action new_note(input string line);
    case_action note;
    note = new();
    note.kind = "note";
    note.text = line.substr(5, line.len() - 2);
    return note;
  endfunction

  // close the text, which must have given the case's length
  function automatic bit close_case(input int fd);
    $fclose(fd);
    if (case_cycles <= 0) begin
      fail($sformatf("case %s gives no cycle count", case_name));
      return 1'b0;
    end
    return 1'b1;
  endfunction
