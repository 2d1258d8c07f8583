# metal revision 1 of each outline: the beam-clip flag
ECO_REVISION := 0x01
ECO_MASKS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
