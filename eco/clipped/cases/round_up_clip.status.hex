00000012
