include = ["signoff/ulfe.limits.toml", "signoff/ulfe.power.toml"]
design = "design.json"
patience = 4

[vars]
variant = "sp"

[files]
synth = "build/flow/results/asap7/ulfe/$variant/1_synth.v"
odb = "build/flow/results/asap7/ulfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/ulfe/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulfe_shift.sdc"]

# released hand-off views (make views), compared with the ones that the sign-off run rebuilt
[[rebuilt]]
committed = "views/ulfe.lef"
built = "build/flow/views/ulfe.lef"

[[rebuilt]]
committed = "views/ulfe_slow.lib"
built = "build/flow/views/ulfe_slow.lib"

[[rebuilt]]
committed = "views/ulfe_fast.lib"
built = "build/flow/views/ulfe_fast.lib"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# ports that the specification leaves without a locked entry
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# scan inputs in functional mode, a quarter of the core period outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_L"

# scan shift at 10 ns, with a quarter of the period on each side of the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clock domain crossings, by the specification's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.config_toggle", "u_regs.u_ahb.core_reset_ack", "u_regs.u_ahb.handover_toggle",
  "u_regs.u_ahb.queue_write_toggle", "u_regs.u_ahb.read_toggle", "u_regs.u_ahb.status_ack",
  "u_regs.u_core.busy_flag", "u_regs.u_core.config_taken", "u_regs.u_core.handover_taken", "u_regs.u_core.kept",
  "u_regs.u_core.queue_read_toggle", "u_regs.u_core.read_taken", "u_regs.u_core.reset_hold",
  "u_regs.u_core.return_toggle", "u_regs.u_core.status_toggle"]
reason = "toggles and levels of the register handshakes, each through a two-stage ulfe_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_regs.u_hresetn_sync.stage1"]
reason = "the AHB reset reaches the core domain only through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.symbol_index", "u_regs.u_ahb.prach_start", "u_regs.u_ahb.prach_repeat",
  "u_regs.u_ahb.prach_offset", "u_regs.u_ahb.prach_halving", "u_regs.u_ahb.prach_freq",
  "u_regs.u_ahb.prach_enable", "u_regs.u_ahb.halving", "u_regs.u_ahb.ctrl_enable"]
reason = "configuration held on the AHB side and copied by the core after the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.queue_phase", "u_regs.u_ahb.queue_ids"]
reason = "header queue entries, read by the core only after the synchronized write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.read_address"]
reason = "read-back address, held until the core acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.status_sent", "u_regs.u_core.read_data"]
reason = "event flags and read-back data held by the core, read on the AHB side after the synchronized toggle"

# ports that the interface leaves unread or constant
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB slave ignores burst and protection information, and tells a transfer by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["fe_i[0]", "fe_q[0]"]
reason = "the samples are requantized to 15 bits by truncation, which drops the least significant bit"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]"]
reason = "messages are whole numbers of 16-bit units, so the last beat always keeps its two low lanes"

# coverage exclusions
[[coverage.exclude]]
module = "ulfe_twiddle_rom"
text = [
  "10'd1:", "10'd2:", "10'd3:", "10'd5:", "10'd6:", "10'd7:", "10'd9:", "10'd10:", "10'd11:", "10'd13:",
  "10'd14:", "10'd15:", "10'd17:", "10'd18:", "10'd19:", "10'd21:", "10'd22:", "10'd23:", "10'd25:", "10'd26:",
  "10'd27:", "10'd29:", "10'd30:", "10'd31:", "10'd33:", "10'd34:", "10'd35:", "10'd37:", "10'd38:", "10'd39:",
  "10'd41:", "10'd42:", "10'd43:", "10'd45:", "10'd46:", "10'd47:", "10'd49:", "10'd50:", "10'd51:", "10'd53:",
  "10'd54:", "10'd55:", "10'd57:", "10'd58:", "10'd59:", "10'd61:", "10'd62:", "10'd63:", "10'd65:", "10'd66:",
  "10'd67:", "10'd69:", "10'd70:", "10'd71:", "10'd73:", "10'd74:", "10'd75:", "10'd77:", "10'd78:", "10'd79:",
  "10'd81:", "10'd82:", "10'd83:", "10'd85:", "10'd86:", "10'd87:", "10'd89:", "10'd90:", "10'd91:", "10'd93:",
  "10'd94:", "10'd95:", "10'd97:", "10'd98:", "10'd99:", "10'd101:", "10'd102:", "10'd103:", "10'd105:", "10'd106:",
  "10'd107:", "10'd109:", "10'd110:", "10'd111:", "10'd113:", "10'd114:", "10'd115:", "10'd117:", "10'd118:", "10'd119:",
  "10'd121:", "10'd122:", "10'd123:", "10'd125:", "10'd126:", "10'd127:", "10'd129:", "10'd130:", "10'd131:", "10'd133:",
  "10'd134:", "10'd135:", "10'd137:", "10'd138:", "10'd139:", "10'd141:", "10'd142:", "10'd143:", "10'd145:", "10'd146:",
  "10'd147:", "10'd149:", "10'd150:", "10'd151:", "10'd153:", "10'd154:", "10'd155:", "10'd157:", "10'd158:", "10'd159:",
  "10'd161:", "10'd162:", "10'd163:", "10'd165:", "10'd166:", "10'd167:", "10'd169:", "10'd170:", "10'd171:", "10'd173:",
  "10'd174:", "10'd175:", "10'd177:", "10'd178:", "10'd179:", "10'd181:", "10'd182:", "10'd183:", "10'd185:", "10'd186:",
  "10'd187:", "10'd189:", "10'd190:", "10'd191:", "10'd193:", "10'd194:", "10'd195:", "10'd197:", "10'd198:", "10'd199:",
  "10'd201:", "10'd202:", "10'd203:", "10'd205:", "10'd206:", "10'd207:", "10'd209:", "10'd210:", "10'd211:", "10'd213:",
  "10'd214:", "10'd215:", "10'd217:", "10'd218:", "10'd219:", "10'd221:", "10'd222:", "10'd223:", "10'd225:", "10'd226:",
  "10'd227:", "10'd229:", "10'd230:", "10'd231:", "10'd233:", "10'd234:", "10'd235:", "10'd237:", "10'd238:", "10'd239:",
  "10'd241:", "10'd242:", "10'd243:", "10'd245:", "10'd246:", "10'd247:", "10'd249:", "10'd250:", "10'd251:", "10'd253:",
  "10'd254:", "10'd255:", "10'd257:", "10'd258:", "10'd259:", "10'd261:", "10'd262:", "10'd263:", "10'd265:", "10'd266:",
  "10'd267:", "10'd269:", "10'd270:", "10'd271:", "10'd273:", "10'd274:", "10'd275:", "10'd277:", "10'd278:", "10'd279:",
  "10'd281:", "10'd282:", "10'd283:", "10'd285:", "10'd286:", "10'd287:", "10'd289:", "10'd290:", "10'd291:", "10'd293:",
  "10'd294:", "10'd295:", "10'd297:", "10'd298:", "10'd299:", "10'd301:", "10'd302:", "10'd303:", "10'd305:", "10'd306:",
  "10'd307:", "10'd309:", "10'd310:", "10'd311:", "10'd313:", "10'd314:", "10'd315:", "10'd317:", "10'd318:", "10'd319:",
  "10'd321:", "10'd322:", "10'd323:", "10'd325:", "10'd326:", "10'd327:", "10'd329:", "10'd330:", "10'd331:", "10'd333:",
  "10'd334:", "10'd335:", "10'd337:", "10'd338:", "10'd339:", "10'd341:", "10'd342:", "10'd343:", "10'd345:", "10'd346:",
  "10'd347:", "10'd349:", "10'd350:", "10'd351:", "10'd353:", "10'd354:", "10'd355:", "10'd357:", "10'd358:", "10'd359:",
  "10'd361:", "10'd362:", "10'd363:", "10'd365:", "10'd366:", "10'd367:", "10'd369:", "10'd370:", "10'd371:", "10'd373:",
  "10'd374:", "10'd375:", "10'd377:", "10'd378:", "10'd379:", "10'd381:", "10'd382:", "10'd383:", "10'd385:", "10'd386:",
  "10'd387:", "10'd389:", "10'd390:", "10'd391:", "10'd393:", "10'd394:", "10'd395:", "10'd397:", "10'd398:", "10'd399:",
  "10'd401:", "10'd402:", "10'd403:", "10'd405:", "10'd406:", "10'd407:", "10'd409:", "10'd410:", "10'd411:", "10'd413:",
  "10'd414:", "10'd415:", "10'd417:", "10'd418:", "10'd419:", "10'd421:", "10'd422:", "10'd423:", "10'd425:", "10'd426:",
  "10'd427:", "10'd429:", "10'd430:", "10'd431:", "10'd433:", "10'd434:", "10'd435:", "10'd437:", "10'd438:", "10'd439:",
  "10'd441:", "10'd442:", "10'd443:", "10'd445:", "10'd446:", "10'd447:", "10'd449:", "10'd450:", "10'd451:", "10'd453:",
  "10'd454:", "10'd455:", "10'd457:", "10'd458:", "10'd459:", "10'd461:", "10'd462:", "10'd463:", "10'd465:", "10'd466:",
  "10'd467:", "10'd469:", "10'd470:", "10'd471:", "10'd473:", "10'd474:", "10'd475:", "10'd477:", "10'd478:", "10'd479:",
  "10'd481:", "10'd482:", "10'd483:", "10'd485:", "10'd486:", "10'd487:", "10'd489:", "10'd490:", "10'd491:", "10'd493:",
  "10'd494:", "10'd495:", "10'd497:", "10'd498:", "10'd499:", "10'd501:", "10'd502:", "10'd503:", "10'd505:", "10'd506:",
  "10'd507:", "10'd509:", "10'd510:", "10'd511:", "default: {table_cos, table_sin}"
]
reason = "Both instances ask only for multiples of 4 (STEP is 4 in the NCO and 16 in the PRACH transform), so the folded index is a multiple of 4 from 0 to 512. No input selects the other rows or the default."

[[coverage.exclude]]
module = "ulfe_fft_twiddle_table"
text = ["default: {table_cos, table_sin}"]
reason = "The folded index of every instance lies between 0 and 512, so the default row is never selected."

[[coverage.exclude]]
module = "ulfe_phase_comp"
text = ["queue_head <= (queue_count == 2'd2) ? queue_tail : phase_word;", "always_ff @(posedge tail_clk) begin"]
reason = "A frame's factor comes with its last push, and its first bin leaves the transform 37 cycles after that push. The next factor comes with the next frame's last push, at least 4,096 cycles later. The queue therefore never holds two factors. The else arm of the first line is reached and leaves the measure with it."

[[coverage.exclude]]
module = "ulfe_section_issue"
text = ["2'd2: branch_free = branch_reads[1] == 3'd0;", "section_buffer <= command_source == 2'd2 ?", "if (take_section && command_source == 2'd2) begin"]
reason = "With PRACH_BRANCHES = 1 the walk sees prach_complete[1] at 0, so every section of source 2 is skipped and no command names branch 1. The other arms of these lines are reached and leave the measure with them."

# faults for the project's own checks, on copies of the routed database and netlist
[[fault]]
name = "slice_flop_moved"
build = "env FAULT_VARIANT=$variant openroad -exit -no_splash -threads 2 tests/faults/slice_moved.tcl"
command = "make check-slices FLOW_VARIANT=$variant NUM_CORES=2"
says = "1 of 3300 slice flops left their sites"
needs = ["build/flow/results/asap7/ulfe/$variant/6_final.odb"]
release = true

[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/scan_input_cut.py build/flow/results/asap7/ulfe/$variant/6_final.v build/flow/results/asap7/ulfe/$variant/scan_chains.txt"
command = "tools/scan_shift/run.sh --chains build/flow/results/asap7/ulfe/$variant/scan_chains.txt build/flow/results/asap7/ulfe/$variant/6_final.v"
says = "FAIL chain 5: scan_out[5] does not follow the pattern"
needs = ["build/flow/results/asap7/ulfe/$variant/6_final.v", "build/flow/results/asap7/ulfe/$variant/scan_chains.txt"]
release = true

[[fault]]
name = "irq_unreset"
patch = "tests/faults/irq_unreset.patch"
command = "tools/xcheck/run.sh rtl"
says = "irq x in hresetn cycle 3"
release = true

# signoff runs the command on an unbroken copy first, where the check fails on core_clk
# insertion and skew, so this entry errors until the tree is closed
[[fault]]
name = "clock_pin_buffered"
build = "env FAULT_VARIANT=$variant openroad -exit -no_splash -threads 2 tests/faults/clock_pin_buffered.tcl"
command = "make check-clock-tree FLOW_VARIANT=$variant NUM_CORES=2"
says = "latest at u_regs/u_ahb/ahb_irq"
needs = ["build/flow/results/asap7/ulfe/$variant/6_final.odb", "build/flow/results/asap7/ulfe/$variant/6_final.spef"]
release = true
