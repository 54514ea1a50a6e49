08ff59ffe8001ffe
0000ddffe800a001
0000f20028007f80
0000edffe01fc000
0001fc0647ffdfff
00fe33fc08004001
00ff12002fe05ffe
00fe740008000000
00fe7a0007ffdffe
000002002800a002
00ff920000192002
00feca0010191fff
00ff0c07f0006001
00ff09ffe0006000
00003407f8006000
0000940018004000
00fe1a0000193fc0
0001f007e8009fff
00018407f8003fc0
0001040807ffe001
00001bf8101fa002
00feb40807ffa002
00002dfff01fdfff
0001960018009fff
00ff0a0000002002
0000660020002002
00ff43f808003fc0
00006c0017ffc001
0001e1ffe7ffdffe
00ffdbfc00007fc0
00fe79fff8006002
0000dc07e7ffa002
00018407f8005ffe
00ff6e0027ff8001
00006dffe8002002
00ff400648004000
00ff37fc07ff9ffe
0001d600101fa001
00ffe00648009ffe
0001c1fff0202000
00ff40064800bfc0
00ffd20028008001
000011ffefe01ffe
00fe0c0648006000
000009fff7ffff80
00fe91fff8003fc0
00ff620007ffa001
00fe53f808000080
000016001000407e
00ffc8000fe07fc0
0000d40648002000
0000180808009ffe
00ff320000193f80
00019e0007ffc07f
0000d6002800a001
0000f4001fe0007e
00ff45ffe7ffdffe
00ff300010200080
00fe820027ffa001
0001ee0017ffa002
0001c807e0190001
00007e000fe07f80
00ff7c07e800a001
04ff300018000000
088001fff8006001
008001fff8001ffe
007ffe00201fff80
0080080018009fff
008001ffe0007f80
007ff807f0007f81
0080020018002000
008001fff8006002
008007f808005fff
007ff9fff8005fff
0080060028006002
007ffe0000193fc0
007ffdfff0005fff
00800007e8006000
007ffbfc001fa000
00800a0000200080
008001fff7ff807f
008003fc07ffc001
00800600001fe000
00800a00101fe001
0080060018002001
007ffa0007ffa002
0080040018000080
008003f81fe0007e
00800200101fc07e
008002002fe0007f
008007f80800a001
007ffa0000002001
007ffc0807ffa000
007ffe0027ff807e
007ff80008001ffe
00800200001f8080
00800a000800407e
0080060008000000
007ffdfff800bf80
008004080fe02000
007ffa001ff0007e
007ffe0007ffbf80
007ffc0018006002
007ffbfc0fe04000
007ff8080fe0407f
007ffc0007ffff81
007ff9ffe8008001
007ff80808006001
0080040648001fff
008001ffffe00001
0080020020002001
00800a0027ffa001
0080020010000080
007ffc0807ffa002
008002000800bf81
008001fff8009fff
008008000fe03fc0
007ffa0017ffffc0
007ffa000ff02002
0080060008002002
007ffe001fe03f81
008003f80800a002
00800bf817ffc001
008008080ff00001
007ffc0808009ffe
008005ffe8004080
007ffe0007ff8064
048009ffe7ffa002
09ff020027ff9fff
010145ffe7ff9ffe
0101cc07f7ffc07e
01ff0e0027ffa000
01ff4007e01f807f
01005dfff0005ffe
01feb1fff0201fff
01ff360020001fff
01ff6c0018006001
01fff007f7ffa001
010071fff01f807f
0100fbfc0800007e
01ffe807f0003fc0
010141fff800007f
01010dfff800807f
01010e0027ffc07e
0101b80007ffa000
01ffb80648002001
0101ebfc00201fff
0101ebf818000080
01ff1ff808000064
0100360008001ffe
01fe88080019007f
01fef20027ffa002
01fec20027ffc080
0101fa002800a001
0100940007ffa002
01fe4dfff7ffe000
0101e20008001ffe
01016e0028008001
01ffb200101f9ffe
010189ffe8008000
01003a00201fdfff
01fe76001fe06001
01fe4bfc08005fff
010053fc00201ffe
01ff3807f0192001
01013c0008005ffe
0100460027ff9fff
01fe46000000407e
01fe9ff8101fdffe
01010c0648005ffe
0100100800191ffe
01ff9a0010202002
0101ca0028006000
01ffb6000fe06001
0101ea0008002001
0101ba00001fa002
01018bf807ff9ffe
01007c07e01f9fff
01ffc00640004000
010153f8101f8001
0100000010202001
0101de0018004080
01009a0018009fff
01007dfff8001ffe
0100ea0020006000
010029fff8006001
01012a0028004000
01feea0027ffffc0
01fe2407e8002002
01fe320018006001
01ffb800101fbfc0
05fe5a001800a001
09800a0027ffe002
018005ffe8002001
01800407fff01ffe
017ffa0017ff8080
018005ffe8006001
017ffdffe0006002
017ff9ffe8007f81
018004080000007e
01800a00101fdffe
018002002800a002
01800a0007ffa002
018009fff0202000
01800a0007ffa002
017ffe002fe00001
017ffa0027ffdffe
017ffffc07ff9ffe
01800bfc07ffc07e
018009ffe0193f81
01800407f01fdffe
01800bf818000064
017ffe0018002000
017ffc0010004080
01800807e7ffe001
017ffc0807ffbf80
018001ffe01f9fff
017ffdfff7ffa002
0180060027ffa002
017ff80647ff9fff
018004001ff03f81
017ffff808009fff
01800807eff03f81
0180060000200064
017ffe0010192002
018005fff8009fff
017ffa00201fa000
01800a001fe04080
0180020018006001
017ff9ffe800a001
018001fff7ffbfc0
01800a001800a000
018005ffefe03f80
018005fff7ffe001
017ffa0017ffa000
017ffa0017ffffc0
0180020028005fff
017ffe0020202002
017ff807f8006000
018006002800bf80
017ff8000fe0007e
0180000018009fff
017ffc0010002001
018001fff0002001
0180040010001ffe
018009fff7ffe000
018005ffe0191ffe
01800a0000000000
01800a0018002001
0180000017ffc07e
017ff9ffe8002000
017ffa0018006001
017ffe000fe04001
0180080008009fff
01800a000ff03f80
058007f818009ffe
0a01b20008009fff
02fe920028006001
02fe4200001fe001
0201d5ffe8006001
02ff79fff7ffe001
0201d007f800a000
02005a0027ffff81
02feee0008009fff
02002e0018001fff
0200c200101f807e
02007a0000202000
02fe440800191ffe
0201bdffe8000001
02fe4c07ffe06001
020071fff8004080
02ffae000800807e
0201dc001800a001
02fef9ffe7ffdfff
0201dbfc0020007e
02ffb7f810004080
02ff01fff01fbf80
02fefdfff0005fff
020011ffe8000064
020056002800a002
020191fff8009fff
020105ffe0003f81
02ff45ffefe02002
02ff2e002fe07f80
02002bfc08009ffe
02ff7e0020001fff
02fe0a0018004001
02ff7406401f9ffe
02fe5bf807ffc001
02ff180808003f80
02ffa7fc00004000
0200160010193f81
02ffd40000006001
0201980017ffc07e
02fe78064ff02000
02ff69ffe8007f81
0201100010004064
02014e0008004001
02014407e020007f
02ff5a0027ffa002
0201b807e0005fff
02007c0008002000
0201e007f01f8001
0200b807f7ffe002
02fe9a002fe0007f
02017c07e0202001
02fe8806401fa001
02001e0018004080
02008a002fe06001
02ff72000ff0007e
02010407f8005fff
020061fff7ffe002
02007a0010200001
020047f817ffbf80
02001e0028004001
02feda0008000000
0201680648003f81
02ffb60018007fc0
02fe1e002ff02000
06015c0807ffc001
0a800a0028006002
028009fff7ffa000
0280040008009fff
02800407ffe01fff
027ffe0027ffc001
027ff807f7ffe002
0280020017ffc000
02800200201fbfc0
027ffc0007ffa001
02800a0010001ffe
0280060018002001
027ffdffffe01ffe
02800400101fdffe
027ff9fff800a000
027ffa002fe06002
027ffbfc07ff8001
027ffa0028008080
027ff9ffe01fa000
02800007e7ffe002
0280020000005ffe
028002001ff02002
028004080ff01fff
028006002fe00080
027ffdffeff02000
02800007e8009ffe
027ffe0017ffa000
027ff807f7ff8000
028009ffe7ff8000
027ff80648005ffe
02800007e7ffe001
0280020008002001
027ff9ffe7ffdffe
028009ffefe04064
027ffa0008000064
027ffbfc0800a002
027ffe002fe02000
02800a0020192001
027ffbf80fe02000
027ffbf818001ffe
0280080007ff8001
028002001fe02001
027ffff818006000
027ffdffefe02002
027ffdfff000007e
02800007e0202000
027ff9ffe7ffa000
027ffe000800807e
028005fff01fe000
028007f80ff0007e
0280060028002002
028009ffe800807e
0280080007ffffc0
028005fff800407f
02800bfc07ffdfff
028003fc07ff9fff
0280020007ffe001
0280020017ffa002
02800a0020004080
0280040018003f80
028005fff800bf80
027ffdffe8006001
028009fff8004064
027ffe001fe01ffe
067ffc07f01f9ffe
