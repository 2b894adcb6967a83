# spare flop           function                       reason
spare_2_sdfrbp_1_0     u_regs.request_clear_stalled   a metal-only change keeps release 1.5's chains, so that their lengths, order and test patterns stand; stitching the flop would break a routed chain for one flop, and its scan pins stay on the spare group's tie
spare_34_sdfrbp_1_0    u_regs.stalled                 a metal-only change keeps release 1.5's chains, so that their lengths, order and test patterns stand; stitching the flop would break a routed chain for one flop, and its scan pins stay on the spare group's tie
