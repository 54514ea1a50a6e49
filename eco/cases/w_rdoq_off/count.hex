00000140
