# Vectors at 1176 ps of releases 1.0 and 1.1, as make vectors and make eco1-vectors write them
7ffadc241e847be297403fce81176376ae66dca022650796e6628110678b7626  build/vectors/dropped.clk_in.hex
b0defd02f7fac87a30b00c6742d05798276cf2205e7c1334e08d39b2eb55cf30  build/vectors/dropped.clk_out.hex
465da52083f2d2e7412f2ace4508014d2a9b9364f7309c8a08670e7d21fada52  build/vectors/dropped.info.hex
4e111db02431ae9af4b1f9f41d753a81c66291e7218b41484291ab71ec3af62b  build/vectors/dropped.reg_in.hex
1b12262ec1e2075d8be1c0547105cb6f321db9b5f3eefd906cd622b98915d672  build/vectors/dropped.reg_out.hex
8bac737cfde47f610800006447bd1e805495e837f36e095e44710e7201d97e64  build/vectors/groups.clk_in.hex
f7e18fd1e8b9cded2ff01bf61e0e490510f06b55d5d586644a250fa5d92aad30  build/vectors/groups.clk_out.hex
a6b8e8e2ed6d2b40b234ece2fd4e204b76fd607397415bc31447c9323d0631f5  build/vectors/groups.info.hex
2f7817030221903e2fc7c3bd27edf5eced616d4326ddbccbfe628b8d822cbf61  build/vectors/groups.reg_in.hex
7f75ca62f1963ea616fbad326435211b5aad3be6d84f66d81697d1116f7dd992  build/vectors/groups.reg_out.hex
c022445f4dfb3d447a7ad7a2b1b649e10b31d40de3d186edb3c5075a960c20b8  build/vectors/isobusy.clk_in.hex
b14e26620e6b51a6377a5ebec775822d3c98ebe2eb498ef86999fe7ac1089e69  build/vectors/isobusy.clk_out.hex
17fc8616b9b2bfc86e32716d35444ce341817e5672f47973549fefc30c39ba5a  build/vectors/isobusy.info.hex
26be02469c26a8ccdb2944bf68c67e85ee59c600b0f8277cf8f20e3600db2c3b  build/vectors/isobusy.reg_in.hex
a289918bffe796d5534af0f4c737a120618ed3b9b7c3874a5b57e037cf0097a3  build/vectors/isobusy.reg_out.hex
a76f5084f9dae1d60a24bf5a6f47a417955f6315d73cb5c493fb892b89362c89  build/vectors/limits.clk_in.hex
ac8aa2bc9ce9d8651979ce9147fc0dc5d0ffb7165a4ba0fddda6b034bdb071ad  build/vectors/limits.clk_out.hex
a230d366b147fe7a3f50a75206ef80592132b338db4e7c78fe3b873fa6865174  build/vectors/limits.info.hex
e2308ab95fe71f7d0470c5a5ff04f8cd004535a7298b08369b6b72b855481684  build/vectors/limits.reg_in.hex
d7e913a00c70de6531145c310bd87667f23e6f4ca2346b7c75834fb0800edb98  build/vectors/limits.reg_out.hex
52be8ae7b96ff6dc257756077486440d3621d610ef63b1f722973167553209a9  build/vectors/random_1.clk_in.hex
7453637d1f025c5b6d31c444ad8b683bfd5c8cb603a0138249eed703fbfc4ee2  build/vectors/random_1.clk_out.hex
ffb4d97ec143b38edf68c8b6bcba625e34fb02df5caaac716637de6e340e1edd  build/vectors/random_1.info.hex
2255b91eb6363348e3d443d3d919fb78a1a798489a1e77ce0d4fc91fc1a9b985  build/vectors/random_1.reg_in.hex
d7b9e8c3859b6e57b6c98467a9da1ee54d8c7ee2c1578d8887054d1d06a5d747  build/vectors/random_1.reg_out.hex
845d9b83e253eb4e32241bbdd1c271f0cbd62b86e68b949fefe28328adbe4151  build/vectors/random_2.clk_in.hex
cb481dc9b797d4b4a5f1c7e7dd438c4dc021828723dc93d253632c404471d58e  build/vectors/random_2.clk_out.hex
cf4160e0d2fd1d7e54017326aa6b9413fe7fc32e1d4a9bfe8a4fe144b88eb678  build/vectors/random_2.info.hex
ba66e63542de5464e4cc90c19aedc415c3f0537dbe147ca2c6ecc531b52553b4  build/vectors/random_2.reg_in.hex
86ea38d68d98b97209bee11457f1927585bfd01fa17e949c263cbd5aedd52f34  build/vectors/random_2.reg_out.hex
7480b1e9247722e5477b790ec783a19197d6aca9297ce187f4a815b51709d5e4  build/vectors/regrst.clk_in.hex
028322255f94ad28fcd391fa66a1cb3083e2067845e5f9cf6855ae49f06082ba  build/vectors/regrst.clk_out.hex
414e01fce7c32b2355280f93fc3b1add65ec6c4e5870ece10c5cf0c74514178f  build/vectors/regrst.info.hex
63b92e6197743a242ed1e853dc95a04b216d8a7711039d4711dc1846ee133419  build/vectors/regrst.reg_in.hex
3b124a4b33704701e61f028897b98a1820b39d0a23747bc450ae124ab54439d7  build/vectors/regrst.reg_out.hex
f66aa49a0b28afecbf945fca77083e3795a919f802406235808db55a1b6ab9ea  build/vectors/regs.clk_in.hex
d359e7afaa3bb40bf79e1e2f223cec63b22040d69ab956f14b7a502349272b00  build/vectors/regs.clk_out.hex
61bbd1d797b27e2ab71ada0e7b3127650945045e54698d1345941d3839cea3da  build/vectors/regs.info.hex
05494c1e2ee8fcea80de4e05308edb19ba909993810b9f33b8c1b9bd0f2476fd  build/vectors/regs.reg_in.hex
8dedf78f19e84695a69d9262761f28621295fd400e43bd233b9d78baa14eb7f7  build/vectors/regs.reg_out.hex
d123af98ceebef7e41012cf59d0287090d9a8a18ca56265ad686f4530a9b184a  build/vectors/rst.clk_in.hex
1113718a8aafe84182163a25b8a8a4aeb8afc93d74813aeb5ca2db4dd54c4ebe  build/vectors/rst.clk_out.hex
b6d995d27d61816f4ac4390efb8110f76cc29c5cc35b5a18b7b37a32cde52e5c  build/vectors/rst.info.hex
df32670e49a113fa3d864bd33c988e8b0586edd41c23d6aef86c7224b33f0e3f  build/vectors/rst.reg_in.hex
b1c1e83482a35e032d77754982625b25c32830a3746443dec731403273286cd3  build/vectors/rst.reg_out.hex
523b669d0d9302a885693559acf1a0b2f3f18f7a85f5ffb9b0a3919d04d0d993  build/vectors/scan.clk_in.hex
320cd838cb138b1a4338dd90980c1396fadaed7453cfc035d6d384736168b59f  build/vectors/scan.clk_out.hex
cfb2ca3baea389db4d4165ceb71b0997f26b789caa19f83bd839fe840a8a1c3a  build/vectors/scan.info.hex
e126c44e2dd4f38da2e8915a338dbde4b1a6f4395fcb1b0dd99764404b69e785  build/vectors/scan.reg_in.hex
aea1b9d029ecb3e113792f74a68900472857932559cac4843a322369a2b351dd  build/vectors/scan.reg_out.hex
085d1f72b2796fe2cf0db7f4a52eca19e2f6b4f8ad34fbaac0097de499bd1d9b  build/vectors/vecrow.clk_in.hex
940175249e076e71657c791d1ec745ef95635b38900b395f394318470697b0f7  build/vectors/vecrow.clk_out.hex
884adca8a7a9dd95d04da702f5b306eff12f08aa5d61efb48260fa4c259d5b18  build/vectors/vecrow.info.hex
fad2cf8134e2aa0ee435490f57709c2637bcee9972c2d7e59e85d66787693bdc  build/vectors/vecrow.reg_in.hex
e5745ac810458f4c1dc223684744a14bf1d8bd47f3f698815771d5fd77a189a0  build/vectors/vecrow.reg_out.hex
bf8d00f6523eaa95660baed39f9da1538b161b060bfbbe6bdbeb901770116a44  build/vectors/wakeup.clk_in.hex
3c99c7e10a3ee26e2f0cbd83a20a60ec8bda953ef0b88e91fa0f736cff8b9a8e  build/vectors/wakeup.clk_out.hex
2f159fda9deda6c33e938937bc7d8788692b440e59aa3558719b6d2621254243  build/vectors/wakeup.info.hex
15e2225cb4cb34de72b5591f5d898d3da1e76cdc17abd8c94db59e9f0a43cccd  build/vectors/wakeup.reg_in.hex
e1c68c994cbb68c4b1962602d211bd774cbcd72cf4d298cb677c306ec35651d5  build/vectors/wakeup.reg_out.hex
6ab9f1c051fd11eb501feff6ccbf3388673033ad99df2928802f6e6c1cef20d7  build/vectors/workload.clk_in.hex
da541fa952b6e0b87458803eb95b60d8485fe981f26b4aa10518013c15cefafb  build/vectors/workload.clk_out.hex
35df0bc34931b4b00e71a2f12b85a433c6bd0f6dcc89b7abf328355e5b95c38d  build/vectors/workload.info.hex
77e3999763813f01e74cddc682418b566a7823174cac071ee654c23b38f1c4a8  build/vectors/workload.reg_in.hex
e5e7ef9cdc272d53c4ac5b6d618502313f4da1b0ba250382b079f8931a5c32c7  build/vectors/workload.reg_out.hex
7ffadc241e847be297403fce81176376ae66dca022650796e6628110678b7626  build/eco1/vectors/dropped.clk_in.hex
b0defd02f7fac87a30b00c6742d05798276cf2205e7c1334e08d39b2eb55cf30  build/eco1/vectors/dropped.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/dropped.events
465da52083f2d2e7412f2ace4508014d2a9b9364f7309c8a08670e7d21fada52  build/eco1/vectors/dropped.info.hex
4e111db02431ae9af4b1f9f41d753a81c66291e7218b41484291ab71ec3af62b  build/eco1/vectors/dropped.reg_in.hex
1b12262ec1e2075d8be1c0547105cb6f321db9b5f3eefd906cd622b98915d672  build/eco1/vectors/dropped.reg_out.hex
6c24bbcb3b3aaaf2fa077e7ff01c41b6ddf8db846d5e1740a1bc525e0fb01b3a  build/eco1/vectors/groups.clk_in.hex
d77fd61f024b12e5abb0fb255be8a2a20dc087aa9074c20120c61efe2c833f79  build/eco1/vectors/groups.clk_out.hex
084cfe0519cee878ff1ace9d8c6baba636e692277ca402c32d7317a4b2a72b9a  build/eco1/vectors/groups.events
95150a9e2e241a65535f36e037e3aa597b579d8644e98fbf5105ab811e3593ac  build/eco1/vectors/groups.info.hex
5e903f978335dcfacaddc99d9432d7d9345ba2ab458c31d8f939ac4f84aeac60  build/eco1/vectors/groups.reg_in.hex
c8969b47f25407b309e1684bd397ad6a5b804fec0113e38dd3611442440c1895  build/eco1/vectors/groups.reg_out.hex
c022445f4dfb3d447a7ad7a2b1b649e10b31d40de3d186edb3c5075a960c20b8  build/eco1/vectors/isobusy.clk_in.hex
b14e26620e6b51a6377a5ebec775822d3c98ebe2eb498ef86999fe7ac1089e69  build/eco1/vectors/isobusy.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/isobusy.events
17fc8616b9b2bfc86e32716d35444ce341817e5672f47973549fefc30c39ba5a  build/eco1/vectors/isobusy.info.hex
26be02469c26a8ccdb2944bf68c67e85ee59c600b0f8277cf8f20e3600db2c3b  build/eco1/vectors/isobusy.reg_in.hex
a289918bffe796d5534af0f4c737a120618ed3b9b7c3874a5b57e037cf0097a3  build/eco1/vectors/isobusy.reg_out.hex
9850076b58dea7e992e7ef467d0095ba5b68036ed9c6b3df4e57c538c4c7574d  build/eco1/vectors/limits.clk_in.hex
867cf5de39ad4e516d16ddd2a8ff6db258e47fb3482939016b8bf10f2ab6f832  build/eco1/vectors/limits.clk_out.hex
471d12ed09a47dc5abf11a0ea77b92276f52d031bb1553026a8cdaf9ba94dbc6  build/eco1/vectors/limits.events
4cf047548fa78e5a3c45e86d5e224437cd5986ff13627f1b0de6201a4cb92721  build/eco1/vectors/limits.info.hex
6cfe705b2e55753fe0534dc1f2d2e8f0d31fc4d8bdcde5c45fb4f407960bf0b6  build/eco1/vectors/limits.reg_in.hex
5fce331a6c73929b9809380f0cdd65eaa44ea830d279dab289d2992dac3ec56c  build/eco1/vectors/limits.reg_out.hex
52be8ae7b96ff6dc257756077486440d3621d610ef63b1f722973167553209a9  build/eco1/vectors/random_1.clk_in.hex
7453637d1f025c5b6d31c444ad8b683bfd5c8cb603a0138249eed703fbfc4ee2  build/eco1/vectors/random_1.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/random_1.events
ffb4d97ec143b38edf68c8b6bcba625e34fb02df5caaac716637de6e340e1edd  build/eco1/vectors/random_1.info.hex
2255b91eb6363348e3d443d3d919fb78a1a798489a1e77ce0d4fc91fc1a9b985  build/eco1/vectors/random_1.reg_in.hex
d7b9e8c3859b6e57b6c98467a9da1ee54d8c7ee2c1578d8887054d1d06a5d747  build/eco1/vectors/random_1.reg_out.hex
cab5044aa08248a4bb025a0ee010cd6ace43405ee28d599b9af228fc10cdd051  build/eco1/vectors/random_2.clk_in.hex
014394147e3e7d307eee73c8f05c97f0f6be4f32b4a8f2f7f9178750678b8fb0  build/eco1/vectors/random_2.clk_out.hex
aeba4b7412489dec9fff6376da8982760668a8a4c543d50c0fd2af0d252fccd6  build/eco1/vectors/random_2.events
db395f50f3490073efcf4fe6914f1760d3f735e2662ecb745f209e25301ab3dc  build/eco1/vectors/random_2.info.hex
943e8cfc5a28cfb7967a35686e3a8cb5086a0de6c6c344d0ea4aac9329474352  build/eco1/vectors/random_2.reg_in.hex
12014e5f22ece4a9ab0cddfa7b9545fd9d1036dadc0151c64092fd0cdf234a81  build/eco1/vectors/random_2.reg_out.hex
7480b1e9247722e5477b790ec783a19197d6aca9297ce187f4a815b51709d5e4  build/eco1/vectors/regrst.clk_in.hex
028322255f94ad28fcd391fa66a1cb3083e2067845e5f9cf6855ae49f06082ba  build/eco1/vectors/regrst.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/regrst.events
414e01fce7c32b2355280f93fc3b1add65ec6c4e5870ece10c5cf0c74514178f  build/eco1/vectors/regrst.info.hex
63b92e6197743a242ed1e853dc95a04b216d8a7711039d4711dc1846ee133419  build/eco1/vectors/regrst.reg_in.hex
3b124a4b33704701e61f028897b98a1820b39d0a23747bc450ae124ab54439d7  build/eco1/vectors/regrst.reg_out.hex
fe64d4cb6e1f936261cfb0c815dacbd9e8be2772352113e994f1666183d3b265  build/eco1/vectors/regs.clk_in.hex
7349831cee2bdce0f22a858f2cd5c74fd3d5c65f5cb957f36c14c5b9b7fd45f2  build/eco1/vectors/regs.clk_out.hex
945e025256513204fca3731f62f41cc7f79dcc02fa7eae3c74069cc385f573b0  build/eco1/vectors/regs.events
77a2d705636eb06242f335ae126e3db438b3531241f0c0716bc8a64557a8eee4  build/eco1/vectors/regs.info.hex
aae43c26eadaa4a4ff7cfc55e3a077bbf577c88b4c7555388272c197f81e78b7  build/eco1/vectors/regs.reg_in.hex
3c171e79f92a9fe983150f2e4e1aa134c701c524d9fc01c32ef61387ab7e0e45  build/eco1/vectors/regs.reg_out.hex
d0fe097ce32052a41491630c2915a2e7a1469779f4bc8af54c9870c32c611011  build/eco1/vectors/rst.clk_in.hex
39c62a7a7f52f1cf6fbc1e0526362642c167828eba51ef03ca4cf492c35f07c9  build/eco1/vectors/rst.clk_out.hex
14c05801f4a95a8fcb8c49a949df3fd97a41d03578f731765dbcc4263b834ec4  build/eco1/vectors/rst.events
9c2c9716689748e085bd9b3c5c54a4ac1affc4612475e364c936bfc681ee854a  build/eco1/vectors/rst.info.hex
93051f045920e3781075954836953f3e08bef1cb13ce644c7cc3818b73bf7840  build/eco1/vectors/rst.reg_in.hex
519df017b2520b9c909b12d62264a4cb56322525729e7fb43dc795d404b4508d  build/eco1/vectors/rst.reg_out.hex
523b669d0d9302a885693559acf1a0b2f3f18f7a85f5ffb9b0a3919d04d0d993  build/eco1/vectors/scan.clk_in.hex
320cd838cb138b1a4338dd90980c1396fadaed7453cfc035d6d384736168b59f  build/eco1/vectors/scan.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/scan.events
cfb2ca3baea389db4d4165ceb71b0997f26b789caa19f83bd839fe840a8a1c3a  build/eco1/vectors/scan.info.hex
e126c44e2dd4f38da2e8915a338dbde4b1a6f4395fcb1b0dd99764404b69e785  build/eco1/vectors/scan.reg_in.hex
aea1b9d029ecb3e113792f74a68900472857932559cac4843a322369a2b351dd  build/eco1/vectors/scan.reg_out.hex
085d1f72b2796fe2cf0db7f4a52eca19e2f6b4f8ad34fbaac0097de499bd1d9b  build/eco1/vectors/vecrow.clk_in.hex
940175249e076e71657c791d1ec745ef95635b38900b395f394318470697b0f7  build/eco1/vectors/vecrow.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/vecrow.events
884adca8a7a9dd95d04da702f5b306eff12f08aa5d61efb48260fa4c259d5b18  build/eco1/vectors/vecrow.info.hex
fad2cf8134e2aa0ee435490f57709c2637bcee9972c2d7e59e85d66787693bdc  build/eco1/vectors/vecrow.reg_in.hex
e5745ac810458f4c1dc223684744a14bf1d8bd47f3f698815771d5fd77a189a0  build/eco1/vectors/vecrow.reg_out.hex
3aaee9a2774c05428281254a885ea1fa1a19a9a87f119471f5efccef9637473d  build/eco1/vectors/wakeup.clk_in.hex
8b3e91bad5432dea5e5cca1d404ee73f0710f079214cfdd0436ac27c59ad66cb  build/eco1/vectors/wakeup.clk_out.hex
b470f189135cac4d1bd3ff898618278275b06d4d68ac27fadc1dc82da50eb04c  build/eco1/vectors/wakeup.events
e095cb9ef2ae0c62ceacc7cb004759698e91eae36bb1fce2ee394bad9b6105b3  build/eco1/vectors/wakeup.info.hex
d10177309d0875c0393cd69def183ace20d88b67f8f21ebbf5cf89bd4d2f11ba  build/eco1/vectors/wakeup.reg_in.hex
e1c68c994cbb68c4b1962602d211bd774cbcd72cf4d298cb677c306ec35651d5  build/eco1/vectors/wakeup.reg_out.hex
6ab9f1c051fd11eb501feff6ccbf3388673033ad99df2928802f6e6c1cef20d7  build/eco1/vectors/workload.clk_in.hex
da541fa952b6e0b87458803eb95b60d8485fe981f26b4aa10518013c15cefafb  build/eco1/vectors/workload.clk_out.hex
01ba4719c80b6fe911b091a7c05124b64eeece964e09c058ef8f9805daca546b  build/eco1/vectors/workload.events
35df0bc34931b4b00e71a2f12b85a433c6bd0f6dcc89b7abf328355e5b95c38d  build/eco1/vectors/workload.info.hex
77e3999763813f01e74cddc682418b566a7823174cac071ee654c23b38f1c4a8  build/eco1/vectors/workload.reg_in.hex
e5e7ef9cdc272d53c4ac5b6d618502313f4da1b0ba250382b079f8931a5c32c7  build/eco1/vectors/workload.reg_out.hex
