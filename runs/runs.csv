run,date,stage,multipliers,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
place-1,2026-12-19,place,6,34.7,0.0,1.3,0,-,40572,6253,repair after placement used the platform's barred xp cells (5970 placed); superseded by place-2
place-760,2026-12-19,place,6,-9.1,-9.1,-,-,-,-,-,trial of register cloning at a 760 ps clock and not a design target; 3 registers cloned
place-2,2026-12-19,place,6,-19.8,-169.3,1.4,0,-,40786,6360,barred cells kept out of every repair; worst paths in fp_multiply stage 1 and reciprocal stage 4 to 5
synthesis_size,2026-12-19,synthesis,6,2,0,-,-,-,36724,5414,estimate of the layout (ideal clocks -80 ps before buffering); cell area without the macros; M = 4 to 8 in synthesis_size.rst
place-m7,2026-12-19,place,7,-15.0,-108.2,4.1,0,-,44303,14947,trial of seven multipliers for the cell count; area with macros
place-m8,2026-12-19,place,8,62.0,0.0,3.6,0,-,48107,15584,eight multipliers come nearest 50000 placed cells; area with macros
