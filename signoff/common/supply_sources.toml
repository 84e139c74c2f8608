# Feed points of the block's supply for sign-off's static IR drop: both ends of every met5 strap, at the
# die's west and east edges, where the chip top feeds them (integration notes, Power).
# Written by scripts/supply_sources.py from the final DEF; make check-supply-sources compares it.
[power]
sources.VPWR = [
  ["met5", 0.80, 34.490],
  ["met5", 3278.54, 34.490],
  ["met5", 0.80, 61.690],
  ["met5", 3278.54, 61.690],
  ["met5", 0.80, 88.890],
  ["met5", 3278.54, 88.890],
  ["met5", 0.80, 116.090],
  ["met5", 3278.54, 116.090],
  ["met5", 0.80, 143.290],
  ["met5", 3278.54, 143.290],
  ["met5", 0.80, 170.490],
  ["met5", 3278.54, 170.490],
  ["met5", 0.80, 197.690],
  ["met5", 3278.54, 197.690],
  ["met5", 0.80, 224.890],
  ["met5", 3278.54, 224.890],
  ["met5", 0.80, 252.090],
  ["met5", 3278.54, 252.090],
  ["met5", 0.80, 279.290],
  ["met5", 3278.54, 279.290],
  ["met5", 0.80, 306.490],
  ["met5", 3278.54, 306.490],
  ["met5", 0.80, 333.690],
  ["met5", 3278.54, 333.690],
  ["met5", 0.80, 360.890],
  ["met5", 3278.54, 360.890],
  ["met5", 0.80, 388.090],
  ["met5", 3278.54, 388.090],
  ["met5", 0.80, 415.290],
  ["met5", 3278.54, 415.290],
  ["met5", 0.80, 442.490],
  ["met5", 3278.54, 442.490],
  ["met5", 0.80, 469.690],
  ["met5", 3278.54, 469.690],
  ["met5", 0.80, 496.890],
  ["met5", 3278.54, 496.890],
  ["met5", 0.80, 524.090],
  ["met5", 3278.54, 524.090],
  ["met5", 0.80, 551.290],
  ["met5", 3278.54, 551.290],
  ["met5", 0.80, 578.490],
  ["met5", 3278.54, 578.490],
  ["met5", 0.80, 605.690],
  ["met5", 3278.54, 605.690],
  ["met5", 0.80, 632.890],
  ["met5", 3278.54, 632.890],
  ["met5", 0.80, 660.090],
  ["met5", 3278.54, 660.090],
  ["met5", 0.80, 687.290],
  ["met5", 3278.54, 687.290],
  ["met5", 0.80, 714.490],
  ["met5", 3278.54, 714.490],
  ["met5", 0.80, 741.690],
  ["met5", 3278.54, 741.690],
  ["met5", 0.80, 768.890],
  ["met5", 3278.54, 768.890],
  ["met5", 0.80, 796.090],
  ["met5", 3278.54, 796.090],
  ["met5", 0.80, 823.290],
  ["met5", 3278.54, 823.290],
  ["met5", 0.80, 850.490],
  ["met5", 3278.54, 850.490],
  ["met5", 0.80, 877.690],
  ["met5", 3278.54, 877.690],
  ["met5", 0.80, 904.890],
  ["met5", 3278.54, 904.890],
  ["met5", 0.80, 932.090],
  ["met5", 3278.54, 932.090],
  ["met5", 0.80, 959.290],
  ["met5", 3278.54, 959.290],
  ["met5", 0.80, 986.490],
  ["met5", 3278.54, 986.490],
  ["met5", 0.80, 1013.690],
  ["met5", 3278.54, 1013.690],
  ["met5", 0.80, 1040.890],
  ["met5", 3278.54, 1040.890],
  ["met5", 0.80, 1068.090],
  ["met5", 3278.54, 1068.090],
]
sources.VGND = [
  ["met5", 0.80, 31.090],
  ["met5", 3278.54, 31.090],
  ["met5", 0.80, 58.290],
  ["met5", 3278.54, 58.290],
  ["met5", 0.80, 85.490],
  ["met5", 3278.54, 85.490],
  ["met5", 0.80, 112.690],
  ["met5", 3278.54, 112.690],
  ["met5", 0.80, 139.890],
  ["met5", 3278.54, 139.890],
  ["met5", 0.80, 167.090],
  ["met5", 3278.54, 167.090],
  ["met5", 0.80, 194.290],
  ["met5", 3278.54, 194.290],
  ["met5", 0.80, 221.490],
  ["met5", 3278.54, 221.490],
  ["met5", 0.80, 248.690],
  ["met5", 3278.54, 248.690],
  ["met5", 0.80, 275.890],
  ["met5", 3278.54, 275.890],
  ["met5", 0.80, 303.090],
  ["met5", 3278.54, 303.090],
  ["met5", 0.80, 330.290],
  ["met5", 3278.54, 330.290],
  ["met5", 0.80, 357.490],
  ["met5", 3278.54, 357.490],
  ["met5", 0.80, 384.690],
  ["met5", 3278.54, 384.690],
  ["met5", 0.80, 411.890],
  ["met5", 3278.54, 411.890],
  ["met5", 0.80, 439.090],
  ["met5", 3278.54, 439.090],
  ["met5", 0.80, 466.290],
  ["met5", 3278.54, 466.290],
  ["met5", 0.80, 493.490],
  ["met5", 3278.54, 493.490],
  ["met5", 0.80, 520.690],
  ["met5", 3278.54, 520.690],
  ["met5", 0.80, 547.890],
  ["met5", 3278.54, 547.890],
  ["met5", 0.80, 575.090],
  ["met5", 3278.54, 575.090],
  ["met5", 0.80, 602.290],
  ["met5", 3278.54, 602.290],
  ["met5", 0.80, 629.490],
  ["met5", 3278.54, 629.490],
  ["met5", 0.80, 656.690],
  ["met5", 3278.54, 656.690],
  ["met5", 0.80, 683.890],
  ["met5", 3278.54, 683.890],
  ["met5", 0.80, 711.090],
  ["met5", 3278.54, 711.090],
  ["met5", 0.80, 738.290],
  ["met5", 3278.54, 738.290],
  ["met5", 0.80, 765.490],
  ["met5", 3278.54, 765.490],
  ["met5", 0.80, 792.690],
  ["met5", 3278.54, 792.690],
  ["met5", 0.80, 819.890],
  ["met5", 3278.54, 819.890],
  ["met5", 0.80, 847.090],
  ["met5", 3278.54, 847.090],
  ["met5", 0.80, 874.290],
  ["met5", 3278.54, 874.290],
  ["met5", 0.80, 901.490],
  ["met5", 3278.54, 901.490],
  ["met5", 0.80, 928.690],
  ["met5", 3278.54, 928.690],
  ["met5", 0.80, 955.890],
  ["met5", 3278.54, 955.890],
  ["met5", 0.80, 983.090],
  ["met5", 3278.54, 983.090],
  ["met5", 0.80, 1010.290],
  ["met5", 3278.54, 1010.290],
  ["met5", 0.80, 1037.490],
  ["met5", 3278.54, 1037.490],
  ["met5", 0.80, 1064.690],
  ["met5", 3278.54, 1064.690],
]
