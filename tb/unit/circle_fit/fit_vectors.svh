// Fit vectors of the model, read for the circle and phi-z fitter testbenches

`ifndef FIT_VECTORS_SVH
`define FIT_VECTORS_SVH

// One candidate as the finder sends it, with the model's results for both fitters
class fit_candidate;
  string  note;
  int     track;
  int     x[$], y[$], drift[$], code[$];
  int     axial, stereo;

  // circle result
  longint a, b, root;
  int     pt, flags;

  // circle as the phi-z file gives it, and the phi-z result
  longint circle_a, circle_b, circle_root;
  int     circle_flags;
  longint k, phi0;
  int     phiz_flags, dropped;

  // cycles seen by the bench
  longint last_hit_cycle, circle_cycle, result_cycle;

  function fit_candidate clone();
    fit_candidate copy = new();
    copy.note = note;  copy.track = track;
    copy.x = x;  copy.y = y;  copy.drift = drift;  copy.code = code;
    copy.axial = axial;  copy.stereo = stereo;
    copy.a = a;  copy.b = b;  copy.root = root;  copy.pt = pt;  copy.flags = flags;
    copy.circle_a = circle_a;  copy.circle_b = circle_b;  copy.circle_root = circle_root;
    copy.circle_flags = circle_flags;
    copy.k = k;  copy.phi0 = phi0;  copy.phiz_flags = phiz_flags;  copy.dropped = dropped;
    return copy;
  endfunction

  function int hits();
    return x.size();
  endfunction
endclass

class fit_hit_list;
  int x[$], y[$], drift[$], code[$];
endclass

class fit_vector_set;
  fit_candidate tracks[$];
  string        error;

  local fit_hit_list axial_hits[$], stereo_hits[$];

  // Text after the second word of a line
  local function string rest(string line);
    int spaces = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " ") begin
        spaces++;
        if (spaces == 2) return line.substr(i + 1, line.len() - 1);
      end
    end
    return "";
  endfunction

  // $sscanf in Verilator gives -1 when the line ends before the format, so
  // the words are counted here.
  local function int words(string line);
    int count = 0;
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && (i == 0 || line[i - 1] == " ")) count++;
    return count;
  endfunction

  local function string chomp(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r")) last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  local function fit_candidate track_of(int index);
    while (tracks.size() <= index) begin
      fit_candidate entry = new();
      fit_hit_list  axial = new(), stereo = new();
      entry.track = tracks.size();
      tracks.push_back(entry);
      axial_hits.push_back(axial);
      stereo_hits.push_back(stereo);
    end
    return tracks[index];
  endfunction

  local function bit read_file(string path, bit phiz);
    int           fd, index, count;
    string        line, word;
    longint       v[6];
    fit_candidate entry;
    fit_hit_list  list;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      error = {"cannot open ", path};
      return 1'b0;
    end
    index = -1;
    while ($fgets(line, fd)) begin
      line = chomp(line);
      if (line.len() == 0 || line[0] == "#") continue;
      void'($sscanf(line, "%s %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5]));
      count = words(line);
      if (word == "track") begin
        index = int'(v[0]);
        entry = track_of(index);
        entry.note = rest(line);
      end else if (index < 0) begin
        error = $sformatf("%s: line before the first track: %s", path, line);
        return 1'b0;
      end else if (word == "hit" && count == 5) begin
        list = phiz ? stereo_hits[index] : axial_hits[index];
        list.x.push_back(int'(v[0]));
        list.y.push_back(int'(v[1]));
        list.drift.push_back(int'(v[2]));
        list.code.push_back(int'(v[3]));
      end else if (word == "result" && !phiz && count == 6) begin
        entry.a = v[0];  entry.b = v[1];  entry.root = v[2];
        entry.pt = int'(v[3]);  entry.flags = int'(v[4]);
      end else if (word == "circle" && phiz && count == 5) begin
        entry.circle_a = v[0];  entry.circle_b = v[1];  entry.circle_root = v[2];
        entry.circle_flags = int'(v[3]);
      end else if (word == "result" && phiz && count == 6) begin
        entry.k = v[1];  entry.phi0 = v[2];
        entry.phiz_flags = int'(v[3]);  entry.dropped = int'(v[4]);
      end else if (!(word inside {"pass1", "point", "pass2", "cross", "end"})) begin
        error = $sformatf("%s: cannot read line: %s", path, line);
        return 1'b0;
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Both files of one set, e.g. fit_circle_vectors.txt and fit_phiz_vectors.txt
  function bit load(string circle_path, string phiz_path);
    if (!read_file(circle_path, 1'b0) || !read_file(phiz_path, 1'b1)) return 1'b0;
    if (tracks.size() == 0) begin
      error = {"no tracks in ", circle_path};
      return 1'b0;
    end
    foreach (tracks[i]) merge(i);
    return 1'b1;
  endfunction

  // The finder sends hits in layer order, so axial and stereo hits are merged
  // by their distance from the origin, each kind keeping its own order.
  local function void merge(int index);
    fit_candidate entry = tracks[index];
    fit_hit_list  axial = axial_hits[index], stereo = stereo_hits[index];
    fit_hit_list  list;
    int           next_axial = 0, next_stereo = 0, next;
    longint       axial_rho, stereo_rho;
    bit           take_axial;

    entry.axial  = axial.x.size();
    entry.stereo = stereo.x.size();
    while (next_axial < entry.axial || next_stereo < entry.stereo) begin
      if (next_axial == entry.axial) take_axial = 1'b0;
      else if (next_stereo == entry.stereo) take_axial = 1'b1;
      else begin
        axial_rho  = longint'(axial.x[next_axial]) * axial.x[next_axial] +
                     longint'(axial.y[next_axial]) * axial.y[next_axial];
        stereo_rho = longint'(stereo.x[next_stereo]) * stereo.x[next_stereo] +
                     longint'(stereo.y[next_stereo]) * stereo.y[next_stereo];
        take_axial = axial_rho <= stereo_rho;
      end
      if (take_axial) begin
        list = axial;
        next = next_axial;
        next_axial++;
      end else begin
        list = stereo;
        next = next_stereo;
        next_stereo++;
      end
      entry.x.push_back(list.x[next]);
      entry.y.push_back(list.y[next]);
      entry.drift.push_back(list.drift[next]);
      entry.code.push_back(list.code[next]);
    end
  endfunction

  function void find_all(string note, ref fit_candidate found[$]);
    foreach (tracks[i])
      if (tracks[i].note == note) found.push_back(tracks[i]);
  endfunction

  function fit_candidate find(string note);
    foreach (tracks[i])
      if (tracks[i].note == note) return tracks[i];
    return null;
  endfunction
endclass

`endif
