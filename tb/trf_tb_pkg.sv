// Register map, word fields and message helpers of the slice testbench
package trf_tb_pkg;

  // registers
  localparam logic [15:0] REG_ID              = 16'h000;
  localparam logic [15:0] REG_STATUS          = 16'h004;
  localparam logic [15:0] REG_DUP_THRESHOLD   = 16'h010;
  localparam logic [15:0] REG_CHI2_CUT_PHI    = 16'h014;
  localparam logic [15:0] REG_CHI2_CUT_Z      = 16'h018;
  localparam logic [15:0] REG_BIN_SHIFT       = 16'h01C;
  localparam logic [15:0] REG_CLASS_ENABLE    = 16'h020;
  localparam logic [15:0] REG_ORIGIN_BASE     = 16'h040;
  localparam logic [15:0] REG_CONST_ADDR      = 16'h080;
  localparam logic [15:0] REG_CONST_WDATA_LO  = 16'h084;
  localparam logic [15:0] REG_CONST_WDATA_HI  = 16'h088;
  localparam logic [15:0] REG_CONST_RDATA_LO  = 16'h08C;
  localparam logic [15:0] REG_CONST_RDATA_HI  = 16'h090;
  localparam logic [15:0] REG_TRACKS_IN       = 16'h0C0;
  localparam logic [15:0] REG_TRACKS_OUT      = 16'h0C4;
  localparam logic [15:0] REG_DUPLICATES      = 16'h0C8;
  localparam logic [15:0] REG_STUBS_DROPPED_A = 16'h0CC;
  localparam logic [15:0] REG_STUBS_DROPPED_B = 16'h0D0;
  localparam logic [15:0] REG_POINTER_MISSES  = 16'h0D4;
  localparam logic [15:0] REG_MARKER_ERRORS_A = 16'h0D8;
  localparam logic [15:0] REG_MARKER_ERRORS_B = 16'h0DC;
  localparam logic [15:0] REG_MARKER_ERRORS_T = 16'h0E0;
  localparam logic [15:0] REG_EMPTY_TRACKS    = 16'h0E4;

  localparam logic [31:0] ID_VALUE = 32'h5452_4601;
  localparam int          COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      0:       return "TRACKS_IN";
      1:       return "TRACKS_OUT";
      2:       return "DUPLICATES";
      3:       return "STUBS_DROPPED_A";
      4:       return "STUBS_DROPPED_B";
      5:       return "POINTER_MISSES";
      6:       return "MARKER_ERRORS_A";
      7:       return "MARKER_ERRORS_B";
      8:       return "MARKER_ERRORS_T";
      default: return "EMPTY_TRACKS";
    endcase
  endfunction

  function automatic logic [15:0] counter_address(int index);
    return REG_TRACKS_IN + 16'(4 * index);
  endfunction

  function automatic logic [15:0] origin_phi_address(int layer);
    return REG_ORIGIN_BASE + 16'(8 * layer);
  endfunction

  function automatic logic [15:0] origin_z_address(int layer);
    return REG_ORIGIN_BASE + 16'(8 * layer + 4);
  endfunction

  // bus transfer types and responses
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  typedef enum int {BUS_OKAY, BUS_ERROR, BUS_ABORTED, BUS_HUNG} bus_result_e;

  function automatic string bus_result_name(bus_result_e result);
    case (result)
      BUS_OKAY:    return "OKAY";
      BUS_ERROR:   return "ERROR";
      BUS_ABORTED: return "aborted by fabric reset";
      default:     return "no response";
    endcase
  endfunction

  // quality bits
  localparam int Q_CHI2_CUT      = 0;
  localparam int Q_INCOMPLETE    = 1;
  localparam int Q_LAYER_MISSING = 2;
  localparam int Q_CLASS_OFF     = 3;
  localparam int Q_STUB_LOST     = 4;

  // stub lane word
  function automatic logic stub_is_marker(logic [39:0] word);
    return word[39:38] == 2'd3;
  endfunction

  function automatic logic [7:0] stub_marker_tag(logic [39:0] word);
    return word[37:30];
  endfunction

  function automatic logic [1:0] stub_code(logic [39:0] word);
    return word[39:38];
  endfunction

  // track input word
  function automatic logic track_last(logic [63:0] word);
    return word[61];
  endfunction

  function automatic logic [7:0] track_tag(logic [63:0] word);
    return word[60:53];
  endfunction

  function automatic logic [4:0] track_class(logic [63:0] word);
    return word[52:48];
  endfunction

  function automatic logic [5:0] track_mask(logic [63:0] word);
    return word[47:42];
  endfunction

  function automatic logic [6:0] track_pointer(logic [63:0] word, int layer);
    return word[7*layer +: 7];
  endfunction

  // output word
  function automatic logic signed [15:0] out_param(logic [95:0] word, int index);
    return word[80 - 16*index +: 16];
  endfunction

  function automatic logic [3:0] out_bin_phi(logic [95:0] word);
    return word[31:28];
  endfunction

  function automatic logic [3:0] out_bin_z(logic [95:0] word);
    return word[27:24];
  endfunction

  function automatic logic [5:0] out_mask(logic [95:0] word);
    return word[23:18];
  endfunction

  function automatic logic [4:0] out_class(logic [95:0] word);
    return word[17:13];
  endfunction

  function automatic logic [4:0] out_quality(logic [95:0] word);
    return word[12:8];
  endfunction

  function automatic logic [7:0] out_tag(logic [95:0] word);
    return word[7:0];
  endfunction

  function automatic string quality_names(logic [4:0] quality);
    string text;
    text = "";
    if (quality[Q_CHI2_CUT])      text = {text, " CHI2_CUT"};
    if (quality[Q_INCOMPLETE])    text = {text, " INCOMPLETE"};
    if (quality[Q_LAYER_MISSING]) text = {text, " LAYER_MISSING"};
    if (quality[Q_CLASS_OFF])     text = {text, " CLASS_OFF"};
    if (quality[Q_STUB_LOST])     text = {text, " STUB_LOST"};
    if (text == "") text = " none";
    return text.substr(1, text.len() - 1);
  endfunction

  function automatic string describe_output(logic [95:0] word);
    if (out_mask(word) == '0)
      return $sformatf("end of event, tag %0d, quality %s", out_tag(word), quality_names(out_quality(word)));
    return $sformatf("tag %0d class %0d mask %06b params %0d %0d %0d %0d bins %0d/%0d quality %s",
                     out_tag(word), out_class(word), out_mask(word),
                     out_param(word, 0), out_param(word, 1), out_param(word, 2), out_param(word, 3),
                     out_bin_phi(word), out_bin_z(word), quality_names(out_quality(word)));
  endfunction

  // Differing fields of two output words, one per line
  function automatic string field_differences(logic [95:0] actual, logic [95:0] expected);
    string text;
    string names[4];
    names = '{"p0 (curvature)", "p1 (phi0)", "p2 (cot theta)", "p3 (z0)"};
    text = "";
    for (int index = 0; index < 4; index++)
      if (out_param(actual, index) !== out_param(expected, index))
        text = {text, $sformatf("      %-15s actual %0d, expected %0d\n", names[index],
                                out_param(actual, index), out_param(expected, index))};
    if (out_bin_phi(actual) !== out_bin_phi(expected))
      text = {text, $sformatf("      %-15s actual %0d, expected %0d\n", "bin_phi",
                              out_bin_phi(actual), out_bin_phi(expected))};
    if (out_bin_z(actual) !== out_bin_z(expected))
      text = {text, $sformatf("      %-15s actual %0d, expected %0d\n", "bin_z",
                              out_bin_z(actual), out_bin_z(expected))};
    if (out_mask(actual) !== out_mask(expected))
      text = {text, $sformatf("      %-15s actual %06b, expected %06b\n", "mask",
                              out_mask(actual), out_mask(expected))};
    if (out_class(actual) !== out_class(expected))
      text = {text, $sformatf("      %-15s actual %0d, expected %0d\n", "class",
                              out_class(actual), out_class(expected))};
    if (out_quality(actual) !== out_quality(expected))
      text = {text, $sformatf("      %-15s actual %s, expected %s\n", "quality",
                              quality_names(out_quality(actual)), quality_names(out_quality(expected)))};
    if (out_tag(actual) !== out_tag(expected))
      text = {text, $sformatf("      %-15s actual %0d, expected %0d\n", "tag",
                              out_tag(actual), out_tag(expected))};
    return text;
  endfunction

  // Small generator for backpressure patterns, the same on every simulator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
