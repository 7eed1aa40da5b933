// ============================================================================
// adc_source.svh  Tuner ADC clocks, sample streams and case files
// ============================================================================

// ============================================================================
// Case files
// ============================================================================
localparam int MAX_SAMPLES  = 1 << 19;
localparam int MAX_SYMBOLS  = 100;
localparam int CARRIERS     = 433;
localparam int DATA_CARRIERS = 384;
localparam int ADC_SYMBOL   = 4224;
localparam int WINDOW_BACKOFF_ADC = 32;

logic [19:0] adc_a_memory [0:MAX_SAMPLES-1];
logic [19:0] adc_b_memory [0:MAX_SAMPLES-1];
logic [31:0] info_memory  [0:15];
logic [7:0]  tx_memory    [0:MAX_SYMBOLS*DATA_CARRIERS-1];
logic [7:0]  csi_memory   [0:MAX_SYMBOLS*DATA_CARRIERS-1];
logic [7:0]  csi_a_memory [0:MAX_SYMBOLS*CARRIERS-1];
logic [7:0]  csi_b_memory [0:MAX_SYMBOLS*CARRIERS-1];
logic [15:0] tmcc_memory  [0:MAX_SYMBOLS-1];

string case_name       = "";
int    case_samples    = 0;
int    case_symbols    = 0;
int    case_first_guard = 0;
int    case_frame_position = 0;
int    case_modulation = 0;
int    case_branches   = 0;
int    case_csi_shift  = 0;

function automatic bit file_exists(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

task automatic load_case(input string name);
  string folder;
  string files [6];
  folder   = {"tests/cases/", name, "/"};
  files    = '{"info.hex", "tx_bits.hex", "csi.hex", "csi_a.hex", "csi_b.hex", "tmcc.hex"};
  foreach (files[index])
    if (!file_exists({folder, files[index]}))
      report_fatal($sformatf("case file %s%s is missing", folder, files[index]));

  for (int index = 0; index < 16; index++)
    info_memory[index] = 'x;
  $readmemh({folder, "info.hex"}, info_memory);
  if ($isunknown(info_memory[7]))
    report_fatal($sformatf("case %s: info.hex has no CSI shift", name));
  case_name           = name;
  case_samples        = int'(info_memory[0]);
  case_symbols        = int'(info_memory[1]);
  case_first_guard    = int'(info_memory[2]);
  case_frame_position = int'(info_memory[4]);
  case_modulation     = int'(info_memory[5]);
  case_branches       = int'(info_memory[6]) & 3;
  case_csi_shift      = int'(info_memory[7]);
  if (case_samples <= 0 || case_samples > MAX_SAMPLES || case_symbols <= 0 || case_symbols > MAX_SYMBOLS
      || int'(info_memory[3]) != ADC_SYMBOL || case_modulation > 2 || case_branches == 0 || case_csi_shift > 15)
    report_fatal($sformatf("case %s: info.hex does not fit the bench (samples %0d, symbols %0d, samples a symbol %0d, modulation %0d, branches %0d, CSI shift %0d)",
                           name, case_samples, case_symbols, info_memory[3], case_modulation, case_branches, case_csi_shift));

  // A branch without a signal has no sample file and gets zeros
  for (int branch = 0; branch < 2; branch++)
    if (case_branches[branch] && !file_exists({folder, branch == 0 ? "adc_a.hex" : "adc_b.hex"}))
      report_fatal($sformatf("case file %s%s is missing", folder, branch == 0 ? "adc_a.hex" : "adc_b.hex"));
  if (case_branches[0])
    $readmemh({folder, "adc_a.hex"}, adc_a_memory);
  if (case_branches[1])
    $readmemh({folder, "adc_b.hex"}, adc_b_memory);
  $readmemh({folder, "tx_bits.hex"}, tx_memory);
  $readmemh({folder, "csi.hex"}, csi_memory);
  $readmemh({folder, "csi_a.hex"}, csi_a_memory);
  $readmemh({folder, "csi_b.hex"}, csi_b_memory);
  $readmemh({folder, "tmcc.hex"}, tmcc_memory);
  $display("[%t] case %s: %0d ADC samples, %0d symbols, symbol 0 guard at sample %0d, frame position %0d, modulation %0d, branches %0d, CSI shift %0d",
           $realtime, name, case_samples, case_symbols, case_first_guard, case_frame_position, case_modulation, case_branches,
           case_csi_shift);
endtask

// ============================================================================
// ADC generators
// ============================================================================
// Branch 0 is A and branch 1 is B. I is put on the pins ADC_DATA_DELAY after
// the falling edge and Q the same time after the rising edge, so each is valid
// at the specification's 55 ns input delay before the edge that captures it.
// A test may set a shorter delay per branch.
localparam real ADC_PERIOD_NS     = 246.06;
localparam real ADC_DATA_DELAY_NS = 55.0;

localparam int SOURCE_ZERO   = 0;
localparam int SOURCE_CASE   = 1;
localparam int SOURCE_RANDOM = 2;

logic       adc_clock_pin [2] = '{1'b0, 1'b0};
logic [9:0] adc_data_pin  [2] = '{10'd0, 10'd0};

bit  adc_enable      [2] = '{1'b0, 1'b0};
int  adc_source      [2] = '{SOURCE_ZERO, SOURCE_ZERO};
real adc_ppm         [2] = '{0.0, 0.0};
real adc_period_ns   [2] = '{ADC_PERIOD_NS, ADC_PERIOD_NS};
real adc_data_delay_ns [2] = '{ADC_DATA_DELAY_NS, ADC_DATA_DELAY_NS};
int  adc_index       [2] = '{0, 0};
real adc_next_fall   [2] = '{0.0, 0.0};
real adc_last_fall   [2] = '{0.0, 0.0};
longint adc_pairs    [2] = '{0, 0};
real capture_end_time [2][MAX_SYMBOLS];
bit  adc_switch        [2] = '{1'b0, 1'b0};
int  adc_switch_source [2] = '{SOURCE_ZERO, SOURCE_ZERO};
int  adc_switch_index  [2] = '{0, 0};

assign adc_a_clk  = adc_clock_pin[0];
assign adc_a_data = adc_data_pin[0];
assign adc_b_clk  = adc_clock_pin[1];
assign adc_b_data = adc_data_pin[1];

function automatic logic [19:0] adc_word(int branch, int index);
  case (adc_source[branch])
    SOURCE_CASE:   return (index < case_samples) ? (branch == 0 ? adc_a_memory[index] : adc_b_memory[index]) : 20'd0;
    SOURCE_RANDOM: return 20'($urandom);
    default:       return 20'd0;
  endcase
endfunction

task automatic wait_until(input real when);
  if (when > $realtime)
    #(when - $realtime);
endtask

// The end of a symbol's capture is the last ADC sample of its transform
// window, which ends the backoff before the symbol's last sample.
function automatic void note_sample(int branch, int index);
  int offset;
  offset = index - case_first_guard + WINDOW_BACKOFF_ADC + 1;
  if (adc_source[branch] == SOURCE_CASE && offset > 0 && offset % ADC_SYMBOL == 0 && offset / ADC_SYMBOL <= MAX_SYMBOLS)
    capture_end_time[branch][offset / ADC_SYMBOL - 1] = $realtime;
endfunction

task automatic adc_generator(input int branch);
  real edge_time;
  real half;
  logic [19:0] word;
  forever begin
    while (!adc_enable[branch])
      #(100.0);
    edge_time = $realtime + adc_data_delay_ns[branch] + 10.0 + $urandom_range(0, 100);
    word = adc_word(branch, adc_index[branch]);
    adc_data_pin[branch] = word[19:10];
    while (adc_enable[branch]) begin
      half = adc_period_ns[branch] * (1.0 - 1.0e-6 * adc_ppm[branch]) / 2.0;
      adc_next_fall[branch] = edge_time + half;
      wait_until(edge_time);
      if (!adc_enable[branch])
        break;

      // rising edge, I captured
      adc_clock_pin[branch] = 1'b1;
      wait_until(edge_time + adc_data_delay_ns[branch]);
      adc_data_pin[branch] = word[9:0];
      wait_until(edge_time + half);
      if (!adc_enable[branch])
        break;

      // falling edge, Q captured and the pair complete
      adc_clock_pin[branch] = 1'b0;
      adc_last_fall[branch] = $realtime;
      adc_pairs[branch]++;
      note_sample(branch, adc_index[branch]);
      adc_index[branch]++;
      if (adc_switch[branch]) begin
        adc_source[branch] = adc_switch_source[branch];
        adc_index[branch]  = adc_switch_index[branch];
        for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++)
          capture_end_time[branch][symbol] = 0.0;
        adc_switch[branch] = 1'b0;
      end
      word = adc_word(branch, adc_index[branch]);
      wait_until(edge_time + half + adc_data_delay_ns[branch]);
      adc_data_pin[branch] = word[19:10];
      edge_time = edge_time + 2.0 * half;
    end
  end
endtask

initial begin
  fork
    adc_generator(0);
    adc_generator(1);
  join_none
end

// A running generator changes its source at a falling edge, so that the next
// I on the pins is the first sample of the new source.
task automatic adc_start(input int branch, input int source, input int first_index = 0);
  if (adc_enable[branch]) begin
    adc_switch_source[branch] = source;
    adc_switch_index[branch]  = first_index;
    adc_switch[branch]        = 1'b1;
    while (adc_switch[branch])
      #(50.0);
  end
  else begin
    adc_source[branch] = source;
    adc_index[branch]  = first_index;
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++)
      capture_end_time[branch][symbol] = 0.0;
    adc_enable[branch] = 1'b1;
  end
endtask

task automatic adc_stop(input int branch);
  adc_enable[branch] = 1'b0;
endtask

// The generator is stopped just after a falling edge, so that its clock rests
// low and the next start opens with a rising edge on every branch alike.
task automatic adc_stop_low(input int branch);
  if (!adc_enable[branch])
    return;
  wait (adc_clock_pin[branch] === 1'b1);
  wait (adc_clock_pin[branch] === 1'b0);
  adc_enable[branch] = 1'b0;
  #(ADC_PERIOD_NS);
endtask
