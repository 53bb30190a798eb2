# A fix whose touched tie net reaches Metal4 on release 1.5's top (spare_c14_tie1_net): a held route on Metal1 to
# Metal3 must refuse it
spare_connect spare_c14_nor2_0 A u_regs._1074_
spare_connect spare_c14_nor2_0 B u_regs._0882_
spare_connect spare_c14_nor2_0 Y fix_trial
