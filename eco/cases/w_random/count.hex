00000500
