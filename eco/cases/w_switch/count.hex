00000680
