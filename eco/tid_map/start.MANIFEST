knutsford_qm.def 89202528 31f8008802bc89206a7832ef5b3f39cf4eb640dc75aaa7ac4d96099439267830
knutsford_qm.gds 99441948 8818f6ad5d4ef41514019e0cc9a451b43ec5de0f95c62007231140e88468dc78
knutsford_qm.lef 75558 2a5863f49ca3f73f5b11616b42f5138aaaf0c7c998b29231076fa332fa147386
knutsford_qm.v 13469264 21da877b166091969d9c202353061047e492bbc4035b2cb7840a11c77ae95ba1
knutsford_qm_FF.lib 1156333 cf18a4ef9a41ddff349c18c4caaebea49b83d4bc35511714e5cf2497a9d23a72
knutsford_qm_FF.spef 118734316 f0a2ccc8050fe27cb7d619b4b2e749569befff3458425751f06a083277966e60
knutsford_qm_SS.lib 1150750 5687f960b8909cc077549be3c12bc63b445f737f1306ef00c95202a9f95c2650
knutsford_qm_SS.spef 118734316 f0a2ccc8050fe27cb7d619b4b2e749569befff3458425751f06a083277966e60
knutsford_qm_TT.lib 1152874 720c04d151dc7640c8ece0a7cdc96cedf1e46f5cb55c5867dbc47dc51d96800a
knutsford_qm_TT.spef 118734316 f0a2ccc8050fe27cb7d619b4b2e749569befff3458425751f06a083277966e60
knutsford_qm_func.sdc 4430 5b6866a511bf912ed3517cae4635e1c1b46991669fc43321b6d779717ca3c41b
knutsford_qm_logic.v 8811185 f5798bfc4785c7958bdf0996270b659ab7527b91826c18ba088380d851e166f5
knutsford_qm_shift.sdc 1830 17f114f0154873c21cb3942d3290b27d677ab4d78c3497ce91d35145aa42893d
scan_chains.txt 764444 3d2ca9d6022e31f41b0da3e133c1caea597a8ed6d9d679f050b1e579c64c94d4
spare_islands.txt 3310 6da64dd01c4f61d87bb66fcd854c45242914dbb1f1edbc46455a2f2fc77c53ef
