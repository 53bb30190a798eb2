# Release 1.6 on release 1.5's routed top: ID reads 0x5254_5202, and a write to ID, LINK or a RING_TAIL is answered
# SLVERR and taken by no strobe. Applied by flow/common/eco_spare.tcl; the mapping and its proof are in the
# implementation plan, Metal-only fixes.

# WRITE DECODE
# The register block's region term, u_regs._2151_ (local | ring | counter | table), feeds the write's error bit and
# every write strobe. Its local and ring inputs are narrowed to the writable registers.
spare_connect spare_c14_mux2_0 S u_regs._1074_
spare_connect spare_c14_mux2_0 A0 u_regs._0882_
spare_connect spare_c14_mux2_0 A1 u_regs._1074_
spare_connect spare_c14_mux2_0 X fix_id_or_link

spare_connect spare_c16_inv0 A fix_id_or_link
spare_connect spare_c16_inv0 Y fix_writable_local

spare_connect spare_c16_ao21_0 A1 u_regs._0978_
spare_connect spare_c16_ao21_0 A2 fix_writable_local
spare_connect spare_c16_ao21_0 X fix_local_write
spare_connect u_regs._5358_ A_N fix_local_write

spare_connect spare_c15_buf4_0 A u_regs._0695_
spare_connect spare_c15_buf4_0 X fix_tail_write

spare_connect spare_c16_mux2_0 S fix_tail_write
spare_connect spare_c16_mux2_0 A0 u_regs._2149_
spare_connect spare_c16_mux2_0 X fix_ring_write
spare_connect u_regs._5357_ C fix_ring_write

# ID, BIT 0
# Synthesis merged ID bit 0 into the TBL_CMD term of bit 0 (u_regs._3406_, low while either is selected and set). The
# term is forced high while ID is addressed (u_regs._2688_, read_word == 0).
spare_connect spare_c15_ao21_0 A1 u_regs._3406_
spare_connect spare_c15_ao21_0 A2 u_regs._3406_
spare_connect spare_c15_ao21_0 B1 u_regs._2688_
spare_connect spare_c15_ao21_0 X fix_read_bit0
spare_connect u_regs._6876_ C fix_read_bit0

# ID, BIT 1
# The term of LINK and CTRL in the local registers' term of bit 1 (u_regs._3360_, low while either is selected and
# set) is forced low while ID is addressed. The TBL_CMD term, which carries the slowest path, keeps its own input.
spare_connect spare_c15_mux2_0 A0 u_regs._3360_
spare_connect spare_c15_mux2_0 S u_regs._2688_
spare_connect spare_c15_mux2_0 X fix_read_bit1
spare_connect u_regs._6830_ A fix_read_bit1
