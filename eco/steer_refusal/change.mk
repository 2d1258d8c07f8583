# metal revision 3 of each outline: the beam-clip flag, the beam valid held from the core
# reset's entry, the segment settings taken before a configuration reset can clear them, and
# the refusal of steering writes judged by the bank that the segment has taken or will take
ECO_REVISION := 0x03
ECO_MASKS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
ifeq ($(OUTLINE),2to1)
ECO_MASKS += 55/0 60/0
endif
