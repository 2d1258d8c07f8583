# metal revision 2 of each outline: the beam-clip flag, the beam valid held from the core
# reset's entry, and the segment settings taken before a configuration reset can clear them
ECO_REVISION := 0x02
