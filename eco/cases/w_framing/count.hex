0000018d
