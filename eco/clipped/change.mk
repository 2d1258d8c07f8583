# metal revision 1 of each outline: the beam-clip flag
ECO_REVISION := 0x01

# V1 to M5, and on the derivative V5 and M6 as well, where the read multiplexer's
# output into bit 7 of the read data ran on M6 and is rerouted below it
ECO_MASKS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
ifeq ($(OUTLINE),2to1)
ECO_MASKS += 55/0 60/0
endif
