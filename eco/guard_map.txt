# ==========================================================================
# guard_map.txt : ECO 2 cones in the spare cells' kinds
# ==========================================================================
# signal NAME PIN          a net of the routed layout, named by a pin on it;
#                          any net that is proved to have its function serves
# gate NAME KIND PIN=SIGNAL ...
#                          a spare gate whose output is the new signal NAME
# flop NAME REGISTER PIN=SIGNAL
#                          a spare scan flop that holds the register
# repeater NAME at=driver A=SIGNAL
#                          a spare buf_4 beside its driver
# repeater NAME at=F from=X to=Y A=SIGNAL
#                          a spare buf_4 at the fraction F of the path from
#                          X to Y, first in y, then in x (gates of the map
#                          or signals)
# connect PIN SIGNAL       an input pin of the routed layout moved to SIGNAL

# Routed signals
signal write_n        u_regs._0308_/Y
signal write          u_regs._0323_/Y
signal sched_en       u_regs.cfg_sched_en$_DFFE_PN0P_/Q
signal timing_t0      u_regs._0332_/B_N
signal timing_t1_n    u_regs._0315_/B
signal timing_t2_n    u_regs._0330_/B
signal timing_dfi_n   u_regs._0334_/B
signal dfi_ctrl_hold  u_regs._0336_/Y
signal mclk_reset     u_regs.cfg_sched_en$_DFFE_PN0P_/RESET_B
signal file_bit5      u_regs._0480_/X
signal file_bit10     u_regs._0512_/Y
signal select_id_n    u_regs._0416_/Y
signal status_select  u_regs._0424_/X

# Timing writes with the scheduler off
gate timing_write     nor2   A=write_n B=sched_en
gate timing_write_n   inv    A=timing_write
connect u_regs._0332_/A  timing_write_n
connect u_regs._0315_/A  timing_write_n
connect u_regs._0330_/A  timing_write_n
connect u_regs._0334_/A  timing_write_n

# Ignored-write flag
gate timing_t0_n      inv    A=timing_t0
gate timing_any       nand4  A=timing_t0_n B=timing_t1_n C=timing_t2_n D=timing_dfi_n
gate ignored_n        nand4  A=write B=sched_en C=timing_any D=timing_any
gate flag_held_n      nand2  A=flag B=dfi_ctrl_hold
gate flag_next        nand2  A=ignored_n B=flag_held_n
flop flag             u_regs.timing_ignored D=flag_next RESET_B=mclk_reset

# ID bit 5 and STATUS bit 10 at the file's read multiplexer, ahead of the
# first repeater of each bit's return to the port registers. Bit 5's first
# repeater stands 184 um west of the multiplexer, so a spare buf_4 beside
# the nand2 drives that wire. Bit 10's o21ai, its inputs A1 and A2 joined,
# is a nand2 of the cluster beside its multiplexer. The STATUS select is
# the file's own (an and2_4, u_regs._0424_), whose net has wire on met4:
# it keeps its wires and gains a branch, which joins it where it is least
# crowded, and a buf_4 carries the select back to bit 10. The file's other
# decodes of address 8 are a nor3b_1 that cannot drive one more load and
# an and3b_1 on mclk's worst read paths.
gate file_bit5_n      inv    A=file_bit5
gate bit5_n           nand2  A=file_bit5_n B=select_id_n
repeater bit5         at=driver A=bit5_n
connect rebuffer5522/A   bit5
gate status_flag_n    nand4  A=status_select B=status_select C=flag D=flag
repeater status_flag  at=driver A=status_flag_n
gate file_bit10_n     inv    A=file_bit10
gate bit10            o21ai  A1=file_bit10_n A2=file_bit10_n B1=status_flag
connect rebuffer5020/A   bit10

