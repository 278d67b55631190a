# Spare cell kinds

# group contents
# A group holds what a metal-only fix of this design most often needs: inverters and buffers for polarity,
# drive and hold delay, NAND2, NOR2 and AND2 for enables and a synchronous clear, AOI21 and OAI21 for the
# and-or logic that synthesis made of the control, XOR2 for counters and compares, AO22 with an inverter
# for a two-input multiplexer (the kit has no multiplexer cell), two scan flip-flops like the design's own,
# and the kit's only flip-flop with a reset pin. Gates are LVT and flip-flops RVT, the flavours that the
# design uses most.
set spare_kinds {
    inv     INVx1_ASAP7_75t_L       2
    buf     BUFx2_ASAP7_75t_L       2
    bufx4   BUFx4_ASAP7_75t_L       1
    nand2   NAND2x1_ASAP7_75t_L     2
    nor2    NOR2x1_ASAP7_75t_L      2
    and2    AND2x2_ASAP7_75t_L      1
    aoi21   AOI21x1_ASAP7_75t_L     1
    oai21   OAI21x1_ASAP7_75t_L     1
    xor2    XOR2x1_ASAP7_75t_L      1
    mux2    AO22x1_ASAP7_75t_L      1
    sdff    SDFHx1_ASAP7_75t_R      2
    dffr    DFFASRHQNx1_ASAP7_75t_R 1
}
