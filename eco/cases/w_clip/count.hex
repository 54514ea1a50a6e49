00000200
