run,date,stage,multipliers,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
place-1,2026-12-19,place,6,34.7,0.0,1.3,0,-,40572,6253,repair after placement used the platform's barred xp cells (5970 placed); superseded by place-2
place-760,2026-12-19,place,6,-9.1,-9.1,-,-,-,-,-,trial of register cloning at a 760 ps clock and not a design target; 3 registers cloned
place-2,2026-12-19,place,6,-19.8,-169.3,1.4,0,-,40786,6360,barred cells kept out of every repair; worst paths in fp_multiply stage 1 and reciprocal stage 4 to 5
synthesis_size,2026-12-19,synthesis,6,2,0,-,-,-,36724,5414,estimate of the layout (ideal clocks -80 ps before buffering); cell area without the macros; M = 4 to 8 in synthesis_size.rst
place-m7,2026-12-19,place,7,-15.0,-108.2,4.1,0,-,44303,14947,trial of seven multipliers for the cell count; area with macros
place-m8,2026-12-19,place,8,62.0,0.0,3.6,0,-,48107,15584,eight multipliers come nearest 50000 placed cells; area with macros
cts-1,2026-12-19,cts,8,-49.3,-49.3,5.2,-,-,-,-,ICGx1 clock gates left the pln_ port registers 77 ps after the mean and the port gate enable 49 ps short; gates taken to ICGx4
route-1,2026-12-20,final,8,-8.8,-8.8,5.5,0,0,55450,8361,GDS reached; one failing end from pln_ready to the port clock gate enable; cell area without macros
route-2,2026-12-20,final,8,9.8,0.0,1.7,0,0,55880,8398,pln_ready input buffer locked at the pin; layout of signoff-1
signoff-1,2026-12-20,signoff,8,12.1,0.0,1.8,0,0,55880,8398,SIGNOFF FAIL: IR drop 6.0% VDD 5.5% VSS; clock slew 74.6 ps at TT; scan_out without buffers; configuration entries missing
route-3,2026-12-20,final,8,14.3,0.0,7.1,0,0,54310,8241,memory clock drivers; M8 and M9 mesh 2.0 um every 7.2 um; scan_out buffers; layout of signoff-2
signoff-2,2026-12-20,signoff,8,20.7,0.0,-183.8,0,0,54310,8241,SIGNOFF FAIL: shift-mode hold from ring node flops to core synchronizers and scan_out[15] (ring tree 258 ps shorter); crossing entry; IR 1.62% VDD 1.63% VSS
route-4,2026-12-20,final,8,19.8,0.0,7.2,0,0,54412,8257,ring tree delayed at its root by ten BUFx4 to the core tree's mean latency; layout of signoff-3
signoff-3,2026-12-20,signoff,8,23.9,0.0,4.6,0,0,54412,8257,SIGNOFF PASS from a clean build; own checks pass; IR 1.62% VDD 1.64% VSS; hold is that of the shift mode at FF
place-3,2026-12-20,place,8,-9.2,-19.7,3.0,0,-,48008,15614,the CI flow at the RTL of d9c1dda; equivalence of the placed netlist exit 0; early sign-off passes; area with macros
function-1,2026-12-20,function,8,-,-,-,-,-,-,-,bench 14 of 14; coverage 100% lines and branches; mutants 28 of 30 and 20 of 20 in control logic
signoff-4,2026-12-20,signoff,8,17.6,0.0,4.0,0,0,-,8187,SIGNOFF FAIL: crossings only; chain 15 ended on the ring reset synchronizer after the new placement; RTL of f39c2ad (edge plane sign)
clone-trial,2026-12-20,place,8,-,-,-,-,-,-,-,cloning stage with a 60 ps slack margin on the placed design of signoff-5; 24 registers cloned and restitched; chains 650 to 651 and none off a chain; see clone-trial.rst
signoff-5,2026-12-20,signoff,8,28.2,0.0,1.0,0,0,54557,8231,SIGNOFF PASS; layout made again from global placement after signoff-4; own checks pass; chain 15 ends on a ring_out flop; worst hold at ring_in[14] at FF; SLVT 9.2%
signoff-6,2026-12-20,signoff,8,28.8,0.0,1.1,0,0,-,8230,SIGNOFF PASS; one more buffer on each ring_in bit (ring_in hold +13.5 ps); worst hold now clk to ring_clk snapshot paths in the shift mode at FF
signoff-7,2026-12-20,signoff,8,28.5,0.0,4.1,0,0,54650,8237,SIGNOFF PASS; a buffer before each snapshot bit (clk to ring_clk hold +9.1 ps in shift at FF); worst hold scan_in[13] at FF; own checks pass; SLVT 9.2%
signoff-8,2026-12-20,signoff,8,18.9,0.0,2.3,0,0,54759,8259,SIGNOFF FAIL: exceptions (constraints edited during the run) and record (new outline figure); the sources of signoff-7 built again on a new machine; worst hold scan_in[9] at FF; basis of the cloning guard band; see signoff-8.rst
clone-1,2026-12-20,signoff,8,18.1,0.0,-2.1,0,0,55266,8334,SIGNOFF FAIL: cloning at a 60 ps guard band on signoff-8's flow (24 clones); clone output nets named as their instances lost parasitics and stopped netlist reading; hold miss on a scan path at SS; see signoff-8.rst
signoff-9,2026-12-20,signoff,8,15.8,0.0,7.9,0,-,-,-,stopped after crossings and sdc had failed: scan_out[15] now against ring_clk left its crossing entry matching nothing and needed 30% of the ring period as output delay; flow repairs hold to 10 ps and buffers scan_in; see release-1.0.rst
clone-2,2026-12-20,signoff,8,10.1,0.0,6.9,0,0,55333,8323,cloning at a 60 ps guard band on the flow of signoff-9 (23 clones); equiv rtl gatesim parasitics and power pass on the cloned netlist; failed crossings sdc exceptions and record from constraint changes made during the run; see release-1.0.rst
signoff-10,2026-12-20,signoff,8,21.2,0.0,8.5,0,0,54569,8258,SIGNOFF PASS (make record; figures written to runs/signoff.csv); no register cloned (33 considered; lowest slack at the cloning stage +25.6 ps); worst hold at FF; SLVT 8.7%
release-1.0,2026-12-20,signoff,8,21.2,0.0,8.5,0,0,54569,8258,SIGNOFF PASS --release with the record compared (clean clone of b0e7b31); lock not applicable in the clone; own checks pass (views floorplan clock scan shift reset cloning record cloning trial clone equivalence); layout equals signoff-10
gating-1,2026-12-20,signoff,8,27.9,0.0,5.9,0,-,-,7874,trial of the gated RTL while in progress (slack clocks electrical power placement only); power 50.256 mW; 4258 hold cells; see release-1.1.rst
gating-2,2026-12-20,signoff,8,23.0,0.0,6.4,0,0,48413,7722,frozen gated RTL with scan ordering and delay cells for hold; 27 passed and record failed against release 1.0's figures; power 49.763 mW; 2964 hold cells; own checks pass; layout equals signoff-11
gating-3,2026-12-20,route,8,-,-,-,-,-,-,-,gating-2 with each memory gate placed at its memory's clock pin before the tree; 3158 routed hold cells; not kept
signoff-11,2026-12-20,signoff,8,23.0,0.0,6.4,0,0,48413,7722,SIGNOFF PASS (make record; figures written to runs/signoff.csv); 28 passed; layout equals gating-2; power 49.763 mW; 2964 hold cells; no register cloned (35 considered; worst sign-off slack +41.7 ps); DRC draws 2 and 3 pass (62 of 308 windows each)
release-1.1,2026-12-20,signoff,8,23.0,0.0,6.4,0,0,48413,7722,SIGNOFF PASS --release with the record compared (clean clone of 0d18f5a); record 20 of 20; own checks pass (views floorplan clock scan shift reset cloning record cloning trial clone equivalence); layout equals signoff-11
spare-1,2026-12-20,route,8,6.9,0.0,-,0,-,49427,-,flow estimate only; spare groups made after global placement; 95 cells beyond 20 um of a group (legalization pushed four groups out of the output stage); 3094 hold cells
spare-2,2026-12-20,route,8,19.4,0.0,4.1,0,-,-,-,spare groups fixed after the tap cells: 48 groups 107.8 um2 farthest cell 15.8 um; sign-off slack clocks electrical only (shift FF hold 4.1 ps between the clocks); 2833 hold cells; flow setup +9.1 ps
eco-1,2026-12-20,signoff,8,-,-,-,-,-,-,-,revision ECO on spare-2: equivalence failed at ring_out[0] (tie repair split bit 0's net) and sign-off could not read the netlist (tie net named as its cell); both fixed
spare-3,2026-12-20,route,8,1.5,0.0,-,0,-,-,-,flow estimate only; revision ties dont-touch from the floorplan (all 32 kept); 3099 hold cells; pln_ready to port gate +1.5 ps (three buffer levels under the gate)
clock-1,2026-12-20,route,8,22.8,0.0,7.1,0,-,-,-,memory gates one level up and SLVT port gate; sign-off slack check only; 2524 hold cells; flow setup +16.6 ps; shift FF hold between the clocks 7.1 ps
crossing-1,2026-12-20,route,8,14.3,0.0,-,0,-,-,-,flow estimate only; shift-mode crossing repair (133 cells); laid out from a netlist rebuilt from the inverted RTL by revision-flip (found by its ECO trial) so not signed off; 2226 hold cells
signoff-12,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,48655,7781,SIGNOFF PASS (make record; figures written to runs/signoff.csv); 28 passed; power 49.476 mW; 2562 hold cells; 48 spare groups 864 cells 107.8 um2 (cell area without spares 7672.9 um2); shift FF hold between the clocks +38.2 and +48.7 ps; IR 1.11%
release-1.2,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,48655,7781,SIGNOFF PASS --release with the record compared (clean clone of d43bc8c); record 20 of 20; own checks pass (views floorplan clock scan shift reset cloning record cloning trial clone equivalence spare report revision flip base-layer self-test); layout equals signoff-12
eco-2,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,-,7781,trial ECO revision-1 on the release layout with the low tie left unconnected; 29 passed; goals failed (cells_removed 1 though placement and base layers unchanged); replaced by eco-3
eco-3,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,-,7781,trial ECO revision-1 (metal revision 1) swapping bit 0's tie nets; SIGNOFF PASS 30 passed with frozen and goals; eqcheck exit 0; base-layer check PASS; 2 nets touched 1 rerouted; DRC window (2 2) checked by seed 5 (PASS)
eco-4,2026-12-20,signoff,8,24.1,0.0,9.9,0,-,-,7781,change status-busy first form (AO22 read gate on the group's unconnected spare TIEHI; complements in the spare flip-flops); slack electrical pass; cells_added 1 (the unconnected tie counted as absent); frozen and crossings need except and entry; equivalence undecided (exit 2); replaced by eco-5
eco-5,2026-12-20,signoff,8,24.1,0.0,9.9,0,-,-,7781,change status-busy (OAI21 read gate; true polarity): 45 nets touched 44 rerouted 0 router violations; frozen crossings structure slack electrical pass; cells added removed resized moved 0; equivalence undecided (spare flip-flops without a partner)
eco-6,2026-12-20,signoff,8,24.1,0.0,9.9,0,-,-,7781,eco-5 layout proved through a copy with the two spare flip-flops renamed to their RTL registers: equivalence exit 0 (mode replace; registers free); sign-off equiv rtl size pass
record-1,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,48655,7781,first --record run on the release 1.2.1 layout: 27 passed; power and ir could not run (the activity build failed when the disk filled with DRC probe folders); record written without power; repeated as signoff-13
signoff-13,2026-12-20,signoff,8,24.1,0.0,9.9,0,0,48655,7781,SIGNOFF PASS 29 passed (signoff/triangle_setup_eco.toml --record on the release 1.2.1 layout; figures written to runs/signoff.csv); power 49.482 mW; IR 1.11%; shift FF hold between the clocks +37.9 and +48.6 ps; new paths setup +222.3 hold +33.2 worst; coverage 100/100; mutants 28/30 and 20/20
release-1.2.1a,2026-12-21,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff in a clean clone of 237c51d (81 min): base DEF equals release-1.2; SIGNOFF PASS --release 29 passed record 20 of 20; own checks pass but the revision flip proof on the changed netlist (exit 2: spare flip-flops under their place names); fixed in 13e0a9e
release-1.2.1,2026-12-21,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff in a clean clone of 13e0a9e (72 min; exit 0): base DEF equals release-1.2; change applied (45 nets touched 44 rerouted 0 violations); eqcheck exit 0; base layers PASS; SIGNOFF PASS --release 29 passed record 20 of 20; own checks pass (views floorplan clock cloning trial and equivalence base-layer self-test scan shift reset xcheck x2 cloning record revision flip spare report eco paths leaf latency)
period-833,2026-12-21,cts,8,-82.9,-4021.2,-,-,-,48647,7779,trial at 833 ps of the current RTL with the delivered flow (runs/trial-833.rst): placement +51.2 with ideal clocks; after the tree pln_ready to the port gate -82.9 and 174 multiplier stage 1 endpoints -49.1; OpenROAD estimate
port-833,2026-12-21,cts,8,-61.8,-18396.0,-,-,-,49232,7850,trial at 833 ps with a hold multiplexer at the port (port_hold_mux.patch): pln_ready to 268 D inputs misses; OpenROAD estimate
port-800,2026-12-21,cts,8,-66.1,-19390.8,-,-,-,50893,8014,as port-833 at 800 ps; OpenROAD estimate
derate-833,2026-12-21,cts,8,-98.6,-98.6,-,-,-,51508,8043,trial at 833 ps with synthesis counting the 5% derate and the delivered port: only the port gate fails; every datapath class +20.8 or more; OpenROAD estimate
fix-833,2026-12-21,route,8,-3.0,-3.0,9.4,-,-,50248,8091,trial at 833 ps: two-register port (enable registered) and synthesis derate 0.05; routed; sign-off slack check (signoff run --only slack): setup -3.0 (pln_ready) hold +9.4
fix-800,2026-12-21,route,8,-35.8,-,7.9,-,-,50507,8085,as fix-833 at 800 ps; routed; sign-off slack: setup -35.8 (multipliers; reciprocal -24.3; pln_ready -25.1; outputs -16.2) hold +7.9
fix2-833,2026-12-21,route,8,1.6,0.0,6.5,-,-,51867,8163,trial at 833 ps: two-register port (pln_ready registered alone in 17 copies) and synthesis derate 0.10; routed; sign-off slack check PASS: setup +1.6 (plane port outputs) hold +6.5; power estimate 70.2 mW at TT
fix2-800,2026-12-21,route,8,-55.0,-,5.8,-,-,52195,8223,as fix2-833 at 800 ps; routed; sign-off slack: setup -55.0 hold +5.8
fix3-833,2026-12-21,route,8,-16.3,-,-2.8,-,-,-,-,as fix2-833 with the repair asked for 15 ps of setup margin: the router's port estimate (-37.2) stopped its repair early; sign-off slack: setup -16.3 (multiplier stage 1) hold -2.8 (pln_ready at FF)
function,2026-12-21,function,8,-,-,-,-,-,-,-,the testbench made ready to lock (runs/bench-lock.rst) on release 1.2.1's RTL and changed netlist: signoff --only design bench coverage mutants gatesim: bench 16/16; coverage 100/100; mutants 28/30 and 20/20 (survivors 2 and 14); gatesim 24/24
release-1.2.1b,2026-12-21,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff in a clean clone of 4eccae3 (68 min): base DEF equals release-1.2; change applied (45 nets touched 44 rerouted 0 violations); eco-source equals rtl/ and tb/ with the regenerated bench patch; SIGNOFF PASS --release 29 passed record 20 of 20; power 49.482 mW; mutants 28/30 and 20/20; coverage 100/100; gatesim 24/24; own checks pass; cloning record rewritten (sign-off slack of listed registers within 1.2 ps of release-1.2.1)
flow-1,2026-12-21,route,8,-12.9,-160.3,3.4,-,0,53702,8389,trial at 833 ps from grade-1's synthesis with the output budgets restated as sign-off times them (runs/flow-port.rst); sign-off slack: setup -12.9 (pln_ready after two hold buffers) outputs -1.3 datapath +10.2 hold +3.4; flow's port reading within 2.2 ps of sign-off; global route 671 tracks over the adjusted capacity with no edge short
flow-2,2026-12-21,cts,8,-1.2,-,-,-,-,-,-,as flow-1 with the port registers in a strip up to the east edge: placement -1.2 ps at the outputs; the tree stage failed the placement check (a hold buffer locked at pln_ready over the locked input buffer)
flow-3,2026-12-21,route,8,17.8,0.0,5.7,-,0,52158,8231,as flow-1 with the port registers in a strip and a free band for their multiplexers at the east edge; sign-off slack and clocks PASS: setup +17.8 (pln_data[164]) pln_ready +23.8 hold +5.7 (pln_ready at FF) port registers within 12.2 ps of the mean; flow's port reading within 2.1 ps; 2577 hold cells; global route 228 tracks over the adjusted capacity with no edge short
flow-4,2026-12-21,route,8,18.7,0.0,6.5,-,0,52214,8235,as flow-3 on the flow with the routed timing repair (commits d7ede37 and 6f68742); sign-off slack PASS: setup +18.7 (pln_data[164]) pln_ready +22.9 datapath +27.8 hold +6.5 (pln_ready at FF); flow's port reading within 3.1 ps; 2633 hold cells
flow-5,2026-12-21,route,8,11.4,-,-,-,0,52572,8245,as flow-4 with a step that moved the port registers' clock branches up the tree before the repair (not kept): flow's final report +11.4 outputs +14.8 pln_ready against +16.0 and +23.3 in flow-4; not signed off
flow-6,2026-12-21,route,8,-,-,-,-,0,52214,8235,flow-4 again from the committed checkout (eb739ce): placed clocked and final DEF equal to flow-4's byte for byte; 207 s
flow-7,2026-12-21,route,8,-,-,-,-,-,52745,8307,commit eb739ce with RESTATE_OUTPUT_BUDGETS=0 PORT_REGISTER_DENSITY=0 ROUTE_ECO=0: floorplan placed clocked and final DEF equal to grade-1's byte for byte; 247 s
grade-1,2026-12-21,route,8,-27.6,-,7.2,-,-,-,8200,the grade from rtl/ (two-register port with gated wide data) on the flow as released for 943 ps; routed; sign-off slack: setup -27.6 (reciprocal) pln_ outputs -0.05 pln_ready +6.8 hold +7.2; the router read the outputs at -34.7 and stopped repairing the datapath (runs/flow-port.rst); 3089 hold cells
grade-synth943,2026-12-21,route,8,11.3,-,-,-,-,-,7926,a build of the grade's layout at 833 ps from a synthesis made by mistake under the 943 ps constraints without the derate; sign-off's slack check passed at +11.3 ps; not kept (synthesis for the grade counts the derate); shows the datapath closes at 833 ps with less area than the derate's synthesis gives
signoff-14,2026-12-21,signoff,8,18.7,0.0,6.5,-,-,-,8235,record run of sign-off on the grade's layout (flow-4 settings; the committed defaults) that wrote the triangle_setup_1200 rows of runs/signoff.csv: setup +18.7 SS +66.3 TT +95.1 FF; hold +6.5 (pln_ready at FF); power 55.0 mW at TT; bench 16/16 gatesim 24/24
release-noeco,2026-12-21,route,8,17.8,-,5.7,-,-,-,-,the grade's committed flow with ROUTE_ECO=0: the routed layout before the routed timing repair (equal to the release layout up to global route); sign-off slack: setup +17.8 (pln_data[164]) hold +5.7 (pln_ready at FF)
release-2.0a,2026-12-21,signoff,8,18.7,0.0,6.5,0,0,52214,8235,make signoff in a clean clone of 86eda47 (4693 s beside release-1.2.1c and a CI rehearsal): SIGNOFF FAIL on crossings alone (busy_hold to snapshot_busy had no [[crossing]] entry); 27 other checks passed record 20 of 20; power 55.01 mW IR 1.20%; own checks passed (scan 16 chains, reset xcheck, clone record 67 considered 0 cloned, revision flip, cell report 8127.6 um2 2633 hold cells SLVT 17.9%, power budget, port lockstep/faults/proof)
release-1.2.1c,2026-12-21,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff-1.2.1 in a clean clone of 86eda47 (5963 s): base final DEF equal to release-1.2's; status-busy applied (45 nets touched 44 rerouted 0 violations) and proved; SIGNOFF PASS --release 29 passed record 20 of 20; own checks passed; runs/clone_registers.csv unchanged
ci-2.0a,2026-12-21,ci,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 86eda47 with an empty HOME: exit 0 in 2706 s beside two release runs
release-2.0,2026-12-21,signoff,8,18.7,0.0,6.5,0,0,52214,8235,make signoff in a clean clone of fec02e2 (4514 s): layout equal to release-2.0a's (synthesized netlist final DEF routed netlist byte for byte); SIGNOFF PASS --release 28 passed record 20 of 20; setup +18.7 SS hold +6.5 (pln_ready TT) +6.6 FF; power 55.01 mW; IR 1.20%; bench 16/16 gatesim 24/24 coverage 100/100 mutants 28/30 and 20/20; own checks passed (views floorplan clock report clone trial and equivalence spares scan shift reset xcheck clone record revision flip cell report power budget port lockstep faults proof)
ci-2.0b,2026-12-21,ci,-,-,-,-,-,-,-,-,.ci/run on a clean clone of db93fbf with an empty HOME: exit 0 in 2733 s alone (the commits after it change documents and run records only)
grade-2.1a,2026-12-21,route,8,-0.3,-0.6,11.4,-,-,-,-,the grade's layout of the mended RTL (vtx_ready opens at the edge that ends the core reset; REVISION 0x2100) in the working checkout: 45111 synthesized cells starting at 52.9%; sign-off slack failed by 0.3 ps on pln_ready to ready_taken[9] and [8] after the routed repair's hold step swapped hold5341 to RVT; not kept
grade-2.1b,2026-12-21,route,8,11.7,0.0,8.2,-,-,-,-,grade-2.1a's global route routed again with the routed repair's hold step keeping the 5 ps setup margin (a561deb): sign-off slack setup +11.7 (pln_ready to ready_taken[9]) hold +8.2 (pln_ready at FF)
record-2.1,2026-12-22,signoff,8,11.7,0.0,8.2,0,0,50830,8090,make record on grade-2.1b's layout: wrote the triangle_setup_1200 rows of runs/signoff.csv (power 53.87 mW cell area 8090.1 um2); SIGNOFF FAIL on rtl alone (the register clone stage2_fraction[5] has no partner in the RTL); 27 other checks passed
ci-2.1a,2026-12-22,ci,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 395a39d with an empty HOME: failed in ci-layout at the revision flip proof of the placed netlist (exit 2 undecided on the register clone); mended in 6632778
release-1.2.2a,2026-12-22,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff-1.2.2 in a clean clone of a561deb (6985 s beside other runs): base DEF equal to release-1.2's; status-busy then vertex-ready applied (7 nets touched 5 rerouted 0 violations) and proved; SIGNOFF FAIL on frozen alone (status-busy's exception matched no change of vertex-ready); own checks passed
release-2.1,2026-12-22,signoff,8,11.7,0.0,8.2,0,0,50830,8090,make signoff in a clean clone of 3f01b2f (5757 s beside release-1.2.2b and a CI rehearsal): layout equal to grade-2.1b's byte for byte; SIGNOFF PASS --release 28 passed record 20 of 20; power 53.87 mW IR 1.21%; bench 12/12 gatesim 24/24 coverage 100/100 mutants 27/30 and 20/20; own checks passed (views floorplan 52.9% clock report clone trial and equivalence spares scan shift reset xcheck clone record 1 cloned revision flip cell report 7982.3 um2 1830 hold cells SLVT 14.0% power budget port lockstep faults proof)
ci-2.1b,2026-12-22,ci,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 475604d with an empty HOME: exit 0 in 3989 s beside the two release runs
release-1.2.2b,2026-12-22,signoff,8,24.1,0.0,9.9,0,0,48655,7781,make signoff-1.2.2 in a clean clone of 1992683 (6757 s beside release-2.1 and a CI rehearsal): base DEF equal to release-1.2's; status-busy then vertex-ready (7 nets touched 5 rerouted 0 violations) proved equal to release 1.2.2's RTL; SIGNOFF PASS --release 29 passed frozen 8 of 8 from release 1.2 record 20 of 20 mutants 28/30 and 20/20; own checks passed (new paths +119.8 setup +63.8 hold at worst); DRC draws seeds 2 and 4 passed covering 3 of the 10 windows that the rerouted nets cross
