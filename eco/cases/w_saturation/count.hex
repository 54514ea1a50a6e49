00000180
