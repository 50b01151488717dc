#!/usr/bin/env python3
# Three global-motion cases worked through the block warp process of the AV1 Bitstream and
# Decoding Process Specification (section 7.11.3.5, with setup shear from section 7.11.3.6),
# checked against the model's warp. The reference is 64 x 64 samples of two step edges,
# 64 + 64 * (x >= edge_x) + 64 * (y >= edge_y), so each horizontal output is a partial sum of
# one filter row. With no shear every output is 64 + (Sh + Sv + 1) >> 1, where Sh and Sv are the
# sums of the horizontal and vertical taps that fall on or past the edges.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import gmd_model as model  # noqa: E402

SIZE = 64

# translation by (3.25, 1.75), block (16, 16)
# dstX = 65536 * 20 + 212992 = 23.25 px, so ix4 = 23 and sx4 = 16384, and every horizontal phase
# is offs = Round2(16384, 10) + 64 = 80. dstY = 21.75 px, so iy4 = 21 and offs = 112.
# Output (4, 4) reads columns 20 to 27 and rows 18 to 25. Row 80 is (-2, 6, -18, 113, 38, -13, 5, -1),
# so Sh = 38 - 13 + 5 - 1 = 29 past column 24. Row 112 is (-1, 5, -13, 38, 113, -18, 6, -2),
# so Sv = 113 - 18 + 6 - 2 = 99 past row 22. The horizontal outputs are 1256 above the edge and
# 2280 below it, the vertical sum is 1256 * 29 + 2280 * 99 = 262144, and Round2(262144, 11) = 128.
TRANSLATION = dict(
    mat=(212992, 114688, 65536, 0, 0, 65536), block=(16, 16), edges=(24, 22),
    shear=(0, 0, 0, 0), position=(23, 21, 16384, 49152), horizontal=(80, 80), vertical=(112, 112),
    pred=[
        [64, 64, 66, 60, 79, 135, 126, 129],
        [63, 63, 65, 59, 78, 134, 125, 128],
        [66, 66, 68, 62, 81, 137, 128, 131],
        [57, 57, 59, 53, 72, 128, 119, 122],
        [114, 113, 116, 109, 128, 185, 176, 179],
        [133, 132, 135, 128, 147, 204, 195, 198],
        [126, 126, 128, 122, 141, 197, 188, 191],
        [129, 128, 131, 124, 143, 200, 191, 194],
    ])

# zoom by 1.0625, block (16, 16)
# mat[2] = 69632 gives alpha = delta = 4096. The divisor of 69632 is Div_Lut[16] with a shift
# of 30, and mat[3] = mat[4] = 0, so beta = gamma = 0. dstX = dstY = 69632 * 20 = 21.25 px, so
# ix4 = iy4 = 21 and sx4 = sy4 = 16384. The phases step by 4 a column and a row,
# offs = 80 + 4 * i2 from 64 to 92. Output (4, 4) has Sh = Sv = 38 - 13 + 5 - 1 = 29 on row 80,
# so it is 64 + (29 + 29 + 1) >> 1 = 93.
ZOOM = dict(
    mat=(0, 0, 69632, 0, 0, 69632), block=(16, 16), edges=(22, 22),
    shear=(4096, 0, 0, 4096), position=(21, 21, 16384, 16384), horizontal=(64, 92), vertical=(64, 92),
    pred=[
        [64, 64, 65, 61, 79, 136, 125, 129],
        [64, 64, 65, 61, 79, 136, 125, 129],
        [65, 65, 66, 62, 80, 137, 126, 130],
        [61, 61, 62, 57, 75, 132, 122, 126],
        [79, 79, 80, 75, 93, 150, 140, 144],
        [136, 136, 137, 132, 150, 207, 197, 201],
        [125, 125, 126, 122, 140, 197, 186, 190],
        [129, 129, 130, 126, 144, 201, 190, 194],
    ])

# rotation by 7.65 degrees (sin 8800, cos 64943 in 1/65536), blocks (16, 16) and (24, 16)
# Setup shear: alpha0 = -593 and beta0 = -8800 reduce to -576 and -8832. The divisor of 64943 is
# Div_Lut[251] = 8273 with a shift of 29, so gamma0 = Round2Signed(8800 * 65536 * 8273, 29) = 8887
# reduces to 8896, and delta0 = 64943 + 1193 - 65536 = 600 reduces to 576. The model is valid,
# since 4 * 576 + 7 * 8832 = 64128 and 4 * 8896 + 4 * 576 = 37888 are both below 65536.
# With mat[0] = -8248 the first block lands at ix4 = 17, sx4 = 500, so its lowest horizontal phase
# is Round2(500 + 576 * 3 - 8832 * 7, 10) + 64 = 2. The second block, 8 columns on, lands at
# ix4 = 24, sx4 = 61292 and reaches Round2(61292 + 576 * 4 + 8832 * 7, 10) + 64 = 186.
# Output (7, 0) of the first block uses vertical row 63, (0, 0, 2, 127, -1, 0, 0, 0), over
# horizontal outputs of 2048 on rows 23 to 25, so it is Round2(128 * 2048, 11) = 128. Output (7, 7)
# takes tap 7 of row 124, which is -1, on the horizontal output of row 29 at phase 2. That output
# reads columns 17 to 24 with row 2, (1, -3, 127, 4, -1, 0, 0, 0), so it is (128 * 128 - 64) / 8 = 2040.
ROTATION = dict(
    mat=(-8248, 0, 64943, -8800, 8800, 64943), edges=(21, 23), shear=(-576, -8832, 8896, 576))
ROTATION_BLOCKS = [
    dict(block=(16, 16), position=(17, 22, 500, 33068), horizontal=(2, 127), vertical=(59, 124),
         pred=[
             [64, 64, 64, 64, 63, 67, 57, 89],
             [64, 64, 64, 63, 62, 65, 57, 79],
             [64, 65, 66, 67, 66, 68, 63, 72],
             [65, 62, 60, 58, 56, 56, 57, 61],
             [63, 69, 78, 87, 96, 106, 116, 119],
             [127, 132, 135, 136, 135, 134, 133, 123],
             [128, 127, 126, 125, 125, 125, 128, 120],
             [128, 129, 129, 129, 129, 129, 131, 121],
         ]),
    dict(block=(24, 16), position=(24, 23, 61292, 37932), horizontal=(62, 186), vertical=(64, 129),
         pred=[
             [135, 126, 127, 127, 127, 127, 128, 128],
             [135, 127, 130, 131, 131, 131, 130, 129],
             [134, 124, 123, 121, 120, 121, 123, 127],
             [132, 136, 145, 155, 165, 175, 184, 191],
             [191, 198, 199, 200, 199, 198, 195, 192],
             [181, 194, 188, 190, 190, 190, 191, 192],
             [174, 199, 191, 194, 193, 193, 193, 192],
             [164, 199, 189, 193, 192, 192, 192, 192],
         ]),
]


class Phases(list):
    def __init__(self, rows):
        super().__init__(rows)
        self.used = []

    def __getitem__(self, offs):
        self.used.append(offs)
        return super().__getitem__(offs)


def reference(edge_x, edge_y):
    window = model.Window()
    for y in range(SIZE):
        for x in range(SIZE):
            window.pixels[y * model.WINDOW_SIZE + x] = 64 + 64 * (x >= edge_x) + 64 * (y >= edge_y)
    return window


def run(name, mat, shear, edges, blocks):
    failures = 0
    valid, model_shear = model.setup_shear(mat)
    if not valid or model_shear != shear:
        print(f"{name}: shear {valid} {model_shear}, expected {shear}")
        failures += 1
    window = reference(*edges)
    rows = model.FILTER
    for case in blocks:
        prediction = model.global_prediction(*case["block"], mat, model_shear)
        position = (prediction.ix4, prediction.iy4, prediction.sx4, prediction.sy4)
        phases = Phases(rows)
        model.FILTER = phases
        try:
            pred = model.warp(window, prediction, SIZE, SIZE)
        finally:
            model.FILTER = rows
        horizontal = phases.used[:120]
        vertical = phases.used[120:]
        found = dict(position=position, horizontal=(min(horizontal), max(horizontal)),
                     vertical=(min(vertical), max(vertical)), pred=pred)
        for key, value in found.items():
            expected = case[key]
            if (list(map(list, value)) if key == "pred" else tuple(value)) != (
                    expected if key == "pred" else tuple(expected)):
                print(f"{name} block {case['block']}: {key} {value}, expected {expected}")
                failures += 1
    return failures


if __name__ == "__main__":
    failures = 0
    for name, case in (("translation", TRANSLATION), ("zoom", ZOOM)):
        failures += run(name, case["mat"], case["shear"], case["edges"], [case])
    failures += run("rotation", ROTATION["mat"], ROTATION["shear"], ROTATION["edges"], ROTATION_BLOCKS)
    print("WARP CASES FAIL" if failures else "WARP CASES PASS")
    sys.exit(1 if failures else 0)
