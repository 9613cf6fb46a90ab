#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import sgs_ref as ref

EMPTY = 0xFFFF_FFFF_FFFF_FFFF

ROUNDING = [
    (8, 4, 0),
    (24, 4, 2),
    (40, 4, 2),
    (-8, 4, 0),
    (-24, 4, -2),
    (-40, 4, -2),
    (9, 4, 1),
    (7, 4, 0),
    (-9, 4, -1),
    (-7, 4, 0),
    (128, 8, 0),
    (384, 8, 2),
    (-128, 8, 0),
    (-384, 8, -2),
    (129, 8, 1),
    (-129, 8, -1),
]

SATURATION = [
    (0, 0),
    (32767, 32767),
    (32768, 32767),
    (100000, 32767),
    (-32768, -32768),
    (-32769, -32768),
    (-100000, -32768),
]

LERPS = [
    (0, 1, 8, 0, 0),
    (0, 1, 24, 0, 2),
    (0, -1, 8, 0, 0),
    (0, -1, 24, 0, -2),
    (10, 20, 128, 0, 240),
    (-128, 127, 255, 0, 2016),
    (-128, 127, 0, 0, -2048),
    (5, -7, 1, 0, 79),
    (0, 1, 128, 4, 0),
    (0, 3, 128, 4, 2),
    (0, -1, 128, 4, 0),
    (0, -3, 128, 4, -2),
    (16, 48, 64, 4, 24),
    (2032, -2048, 255, 4, -2032),
]

TRILINEAR = [
    ([0, 1, 0, 0, 0, 0, 0, 0], 24, 64, 0, 2),
    ([127, 127, 127, 127, 127, 127, 127, 127], 255, 255, 255, 2032),
    ([-128, -128, -128, -128, -128, -128, -128, -128], 255, 255, 255, -2048),
    ([-128, 127, 127, 127, 127, 127, 127, 127], 0, 0, 0, -2048),
    ([0, 16, 0, 16, 0, 16, 0, 16], 128, 0, 0, 128),
    ([10, 20, 30, 40, 50, 60, 70, 80], 128, 128, 128, 720),
    ([0, 0, 0, 0, -1, -1, -1, -1], 0, 0, 24, -2),
    ([0, 0, 0, 0, -1, -1, -1, -1], 0, 0, 8, 0),
]

WEIGHING = [
    (2032, 255, 518160),
    (-2048, 255, -522240),
    (2032, 0, 0),
    (-2048, 0, 0),
    (16, 128, 2048),
]

WRAPPING = [
    (2590800, -1603504),
    (-2611200, 1583104),
    (2097151, 2097151),
    (2097152, -2097152),
    (-2097153, 2097151),
]

FINISHING = [
    (8, 0),
    (24, 2),
    (-8, 0),
    (-24, -2),
    (518160, 32385),
    (524272, 32767),
    (524279, 32767),
    (524280, 32767),
    (2072640, 32767),
    (-524288, -32768),
    (-524296, -32768),
    (-524304, -32768),
    (-2088960, -32768),
    (2590800, -32768),
    (-2611200, 32767),
]

POINTS = [
    (0xAAFF_0040_FF80_0180, 384, -128, 64, 255, 2, 42, (1, -1, 0), (128, 128, 64)),
    (0xFF00_0000_7FFF_8000, -32768, 32767, 0, 0, 3, 63, (-128, 127, 0), (0, 255, 0)),
    (0x0440_FF00_0001_0100, 256, 1, -256, 64, 0, 1, (1, 0, -1), (0, 1, 0)),
]

BRICK_OFFSETS = [
    (0, 0, 0, 0, 0),
    (1, 0, 0, 0, 16),
    (0, 1, 0, 0, 64),
    (0, 0, 1, 0, 256),
    (2, 1, 0, 5, 101),
    (3, 3, 3, 15, 1023),
]

BEAT_VOXELS = [
    (0, [(0, 0, 0), (1, 0, 0)]),
    (1, [(2, 0, 0), (3, 0, 0)]),
    (2, [(0, 1, 0), (1, 1, 0)]),
    (9, [(2, 0, 1), (3, 0, 1)]),
    (31, [(2, 3, 3), (3, 3, 3)]),
]

FILL_ADDRESSES = [
    (0x12_3456_7C00, 5, 0x12_3456_9000),
    (0xFF_FFFF_FC00, 2, 0x400),
    (0, 0xFFFF, 0x3FF_FC00),
    (0, 0, 0),
]

FILL_BEATS = [
    (0, 0x1f1e1d1c_1b1a1918_17161514_13121110_0f0e0d0c_0b0a0908_07060504_03020100),
    (1, 0x3f3e3d3c_3b3a3938_37363534_33323130_2f2e2d2c_2b2a2928_27262524_23222120),
    (31, 0xfffefdfc_fbfaf9f8_f7f6f5f4_f3f2f1f0_efeeedec_ebeae9e8_e7e6e5e4_e3e2e1e0),
]

DIRECTORY_WORDS = [0x000F_0000_000A_E938, 0x0000_0000_0000_000C, 0, 0xD000_0000_0000_000B]
DIRECTORY = {0: 8, 1: 3, 2: 9, 3: 14, 4: 10, 12: 15, 16: 12, 48: 11, 63: 13}

FRAME_A = [
    (0x1000_0000_0000_0013, 0),
    (0x000F_0000_000A_E938, 0),
    (0x0000_0000_0000_000C, 0),
    (0, 0),
    (0xD000_0000_0000_000B, 0),
    (0x0009_FFFF_0002_0001, 0),
    (0x0004_FFFF_000B_000A, 0),
    (0xFFFF_FFFF_0004_0003, 0),
    *[(EMPTY, 0)] * 13,
    (0xFFFF_FFFF_0006_0005, 0),
    (EMPTY, 0),
    (0xFFFF_FFFF_0008_0007, 0),
    (0x2000_0000_0000_0013, 1),
]

FRAME_B = [
    (0x1000_017F_0000_0003, 0),
    (0x000F_0000_000A_E938, 0),
    (0x0000_0000_0000_000C, 0),
    (0, 0),
    (0xD000_0000_0000_000B, 0),
    (0x0123_FFFF_FFFF_FFFF, 0),
    (EMPTY, 0),
    (0x0008_FFFF_FFFF_FFFF, 0),
    (0x2000_017F_0000_0003, 1),
]

LEAF_PATCHES = [
    (64, 0xFFFF_FFFF_FFFF_0005),
    (128, 0xFFFF_FFFF_FFFF_0006),
    (192, 0xFFFF_FFFF_FFFF_0002),
    (240, 0xFFFF_FFFF_FFFF_0005),
    (256, 0xFFFF_FFFF_FFFF_0007),
    (462, 0xFFFF_FFFF_FFFF_0003),
]

FRAME_EMPTY = [
    (0x1000_0000_0000_0000, 0),
    (0, 0),
    (0, 0),
    (0, 0),
    (0, 0),
    (0x2000_0000_0000_0000, 1),
]

BRICKS = [
    (0, 0, 0, 1),
    (4, 0, 0, 2),
    (0, 4, 0, 3),
    (4, 4, 0, 4),
    (0, 0, 4, 5),
    (4, 0, 4, 6),
    (0, 4, 4, 7),
    (4, 4, 4, 8),
    (12, 0, 0, 9),
    (16, 0, 0, 10),
    (20, 0, 0, 11),
    (28, 0, 0, 4),
    (8, 0, 0, None),
    (32, 0, 0, None),
    (64, 0, 0, 5),
    (0, 32, 0, 6),
    (0, 0, 16, 7),
    (127, 0, 0, 8),
    (0, 127, 0, 3),
    (0, 0, 63, 5),
    (127, 127, 63, 291),
    (124, 124, 60, 291),
    (128, 0, 0, None),
    (0, 128, 0, None),
    (0, 0, 64, None),
    (-1, 0, 0, None),
    (0, -1, 0, None),
    (0, 0, -1, None),
]

SAMPLES = [
    (4416, 384, 704, 308, 420, 548),
    (896, 256, 256, 240, 352, 480),
    (896, 896, 256, 400, 512, 640),
    (896, 896, 896, 720, 832, 960),
    (256, 256, 896, 480, 592, 720),
    (32640, 32640, 16256, 128, 114, 98),
    (32256, 32256, 16256, 512, 456, 392),
    (32640, 32256, 15872, 512, 456, 392),
    (32256, 32640, 15872, 512, 456, 392),
    (-128, 0, 0, 80, 136, 200),
    (0, -128, 0, 80, 136, 200),
    (0, 0, -128, 80, 136, 200),
    (-256, 0, 0, 0, 0, 0),
    (-32768, -32768, -32768, 0, 0, 0),
    (2304, 256, 256, 0, 0, 0),
    (1920, 256, 256, 160, 216, 280),
    (8448, 256, 256, 0, 0, 0),
    (8064, 256, 256, 320, 376, 440),
    (3328, 256, 256, 2032, 2032, 2032),
]

READ_ERROR_SAMPLES = [
    (128, 0, 0, 0, 0, 0, True),
    (384, 0, 0, 80, 136, 200, True),
    (512, 0, 0, 160, 272, 400, True),
    (1280, 0, 0, 320, 432, 560, False),
]

P = (5376, 256, 256, 64, 1, 5)
P_HEAD = (5376, 256, 256, 64, 2, 5)
P_QUERY = (5376, 256, 256, 64, 1, 6)
P_ZERO = (5376, 256, 256, 0, 1, 5)
Q = (3328, 256, 256, 255, 0, 0)

FOURTHS = [-2048, -1792, -1536, -1280, -1024, -768, -512, -256, 0, 256, 512, 768, 1024, 1280, 1536, 1792]
THREE_FOURTHS = [-1536, -1344, -1152, -960, -768, -576, -384, -192, 0, 192, 384, 576, 768, 960, 1152, 1344]

GROUPS = [
    ([P, P, P, P], FOURTHS, 1, 5, False, 21),
    ([P, P, P], THREE_FOURTHS, 1, 5, True, 277),
    ([P, P_HEAD, P, P], FOURTHS, 1, 5, True, 277),
    ([P, P, P_QUERY, P], FOURTHS, 1, 5, True, 277),
    ([Q, Q, Q, Q, Q], [-32768] * 16, 0, 0, True, 256),
    ([Q, Q, Q, Q], [32767] * 16, 0, 0, False, 0),
    ([P_ZERO, P_ZERO, P_ZERO, P_ZERO], [0] * 16, 1, 5, False, 21),
]

FOURTHS_TDATA = 0x0700_0600_0500_0400_0300_0200_0100_0000_ff00_fe00_fd00_fc00_fb00_fa00_f900_f800

TIE_SAMPLES = [1, 3, -1, -3, 5, -5, 7, 2, 0, 0, 0, 0, 0, 0, 0, 0]
TIE_RESULTS = [0, 2, 0, -2, 2, -2, 4, 1, 0, 0, 0, 0, 0, 0, 0, 0]

PACKED_CHANNELS = (-1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -32768)
PACKED_TDATA = 0x8000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0001_ffff
PACKED_TUSER = 0x1AA

LOADS = [
    ("good", [
        (0x1000_0005_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0123_FFFF_FFFF_FFFF, 0, None, "end"),
        (0x2000_0005_0000_0001, 1, "end", "idle"),
    ], {0: 8, 1: 3, 63: 13}, {5: 0x0123_FFFF_FFFF_FFFF, 6: EMPTY}),
    ("no leaf words", [
        (0x1000_0000_0000_0000, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "end"),
        (0x2000_0000_0000_0000, 1, "end", "idle"),
    ], {0: 8, 1: 3, 63: 13}, {0: EMPTY}),
    ("reserved fields set", [
        (0x1FFF_FE00_FFFF_FC01, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_1111, 0, None, "end"),
        (0x2000_0000_0000_0001, 1, "end", "idle"),
    ], {0: 8, 1: 3, 63: 13}, {0: 0x1111, 1: EMPTY}),
    ("largest count", [
        (0x1000_0000_0000_0200, 0, "start", "directory"),
    ], None, {}),
    ("range to the last word", [
        (0x1000_01F4_0000_000C, 0, "start", "directory"),
    ], None, {}),
    ("data word while idle", [
        (0x0000_0000_0000_1234, 0, "error", "drop"),
        (0x1000_0000_0000_0001, 0, None, "drop"),
        (0x0000_0000_0000_0038, 0, None, "drop"),
        (0x2000_0000_0000_0001, 1, None, "idle"),
        (0x1000_0000_0000_0000, 0, "start", "directory"),
    ], {}, {}),
    ("frame end while idle", [
        (0x2000_0000_0000_0000, 1, "error", "idle"),
    ], {}, {}),
    ("frame start with last", [
        (0x1000_0000_0000_0000, 1, "error", "idle"),
    ], {}, {}),
    ("count over 512", [
        (0x1000_0000_0000_0201, 0, "error", "drop"),
        (0, 1, None, "idle"),
    ], {}, {}),
    ("range past the last word", [
        (0x1000_01F4_0000_000D, 0, "error", "drop"),
        (0, 1, None, "idle"),
    ], {}, {}),
    ("last on a directory word", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 1, "error", "idle"),
        (0x1000_0000_0000_0000, 0, "start", "directory"),
    ], {}, {}),
    ("frame end among leaf words", [
        (0x1000_0007_0000_0002, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_7777, 0, None, "leaf"),
        (0x2000_0007_0000_0002, 1, "error", "idle"),
    ], {}, {7: 0x7777, 8: EMPTY}),
    ("extra leaf word", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_0001, 0, None, "end"),
        (0x0000_0000_0000_0002, 0, "error", "drop"),
        (0x2000_0000_0000_0001, 1, None, "idle"),
    ], {}, {0: 1, 1: EMPTY}),
    ("frame end with wrong opcode", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_0001, 0, None, "end"),
        (0x1000_0000_0000_0001, 1, "error", "idle"),
    ], {}, {0: 1}),
    ("frame end without last", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_0001, 0, None, "end"),
        (0x2000_0000_0000_0001, 0, "error", "drop"),
        (0, 0, None, "drop"),
        (0, 1, None, "idle"),
    ], {}, {0: 1}),
    ("frame end with other start", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_0001, 0, None, "end"),
        (0x2000_0001_0000_0001, 1, "error", "idle"),
    ], {}, {0: 1}),
    ("frame end with other count", [
        (0x1000_0000_0000_0001, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_0001, 0, None, "end"),
        (0x2000_0000_0000_0002, 1, "error", "idle"),
    ], {}, {0: 1}),
    ("reset in the leaf burst", [
        (0x1000_0000_0000_0003, 0, "start", "directory"),
        (0x0000_0000_0000_0038, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0, 0, None, "directory"),
        (0xD000_0000_0000_0000, 0, None, "leaf"),
        (0x0000_0000_0000_AAAA, 0, None, "leaf"),
        ("reset", None, None, "idle"),
        (0x0000_0000_0000_BBBB, 0, "error", "drop"),
        (0x0000_0000_0000_CCCC, 0, None, "drop"),
        (0x2000_0000_0000_0003, 1, None, "idle"),
    ], {}, {0: 0xAAAA, 1: EMPTY, 2: EMPTY}),
]

RING = [
    ("frame", 0x00_00_0000_0000, 0x04_00_5347_5304),
    ("frame", 0x30_00_0000_0000, 0x20_00_0000_0000),
    ("frame", 0xF8_01_0000_0001, 0xE8_01_0000_0001),
    ("frame", 0x18_01_0000_0001, 0x08_01_0000_0001),
    ("frame", 0x00_01_0000_0000, 0x04_01_0000_0000),
    ("frame", 0x0C_01_0000_0001, 0x0C_01_0000_0001),
    ("frame", 0x54_00_0000_0007, 0x54_00_0000_0007),
    ("frame", 0x00_01_0000_0000, 0x04_01_0000_0000),
    ("frame", 0x08_01_FFFF_FFFF, 0x0C_01_FFFF_FFFF),
    ("frame", 0x00_01_0000_0000, 0x04_01_0000_0001),
    ("frame", 0x03_00_0000_0000, 0x07_00_5347_5304),
    ("frame", 0x08_00_0000_0000, 0x0C_00_0000_0000),
    ("frame", 0x00_00_0000_0000, 0x04_00_5347_5304),
    ("frame", 0x08_02_1234_5FFF, 0x0C_02_1234_5FFF),
    ("frame", 0x00_02_0000_0000, 0x04_02_0000_0000),
    ("frame", 0x00_03_0000_0000, 0x04_03_0000_0000),
    ("base", 0),
    ("frame", 0x08_03_0000_00AB, 0x0C_03_0000_00AB),
    ("frame", 0x00_02_0000_0000, 0x04_02_1234_5C00),
    ("frame", 0x00_03_0000_0000, 0x04_03_0000_00AB),
    ("base", 0xAB_1234_5C00),
    ("frame", 0x08_02_0000_0400, 0x0C_02_0000_0400),
    ("frame", 0x00_02_0000_0000, 0x04_02_1234_5C00),
    ("base", 0xAB_1234_5C00),
    ("frame", 0x08_03_FFFF_FF01, 0x0C_03_FFFF_FF01),
    ("frame", 0x00_03_0000_0000, 0x04_03_0000_0001),
    ("frame", 0x00_02_0000_0000, 0x04_02_0000_0400),
    ("base", 0x01_0000_0400),
    ("raise", 0),
    ("raise", 2),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_0005),
    ("frame", 0x08_04_0000_0004, 0x0C_04_0000_0004),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_0001),
    ("frame", 0x08_04_FFFF_FFF0, 0x0C_04_FFFF_FFF0),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_0001),
    ("frame", 0x08_04_0000_0001, 0x0C_04_0000_0001),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_0000),
    ("raise", 1),
    ("raise", 3),
    ("raise", 3),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_000A),
    ("frame", 0x00_09_0000_0000, 0x04_09_0000_0000),
    ("frame", 0x08_FF_0000_1234, 0x0C_FF_0000_1234),
    ("frame", 0x00_FF_0000_0000, 0x04_FF_0000_0000),
    ("counter", 0x05, 7),
    ("counter", 0x08, 0x1_0000_0003),
    ("frame", 0x00_05_0000_0000, 0x04_05_0000_0007),
    ("frame", 0x08_05_0000_0000, 0x0C_05_0000_0000),
    ("frame", 0x00_05_0000_0000, 0x04_05_0000_0007),
    ("frame", 0x00_08_0000_0000, 0x04_08_0000_0003),
    ("reset",),
    ("frame", 0x00_01_0000_0000, 0x04_01_0000_0000),
    ("frame", 0x00_02_0000_0000, 0x04_02_0000_0000),
    ("frame", 0x00_03_0000_0000, 0x04_03_0000_0000),
    ("frame", 0x00_04_0000_0000, 0x04_04_0000_0000),
    ("frame", 0x00_05_0000_0000, 0x04_05_0000_0007),
    ("frame", 0x08_03_0000_0002, 0x0C_03_0000_0002),
    ("frame", 0x00_02_0000_0000, 0x04_02_0000_0000),
    ("frame", 0x00_03_0000_0000, 0x04_03_0000_0002),
    ("base", 0x02_0000_0000),
]

BASE_STEPS = [
    ("frame", 0x08_02_0001_0000, 0x0C_02_0001_0000),
    ("frame", 0x08_03_0000_0000, 0x0C_03_0000_0000),
    ("base in use", 0),
    ("load",),
    ("base in use", 0x1_0000),
    ("frame", 0x08_02_0002_0000, 0x0C_02_0002_0000),
    ("frame", 0x00_02_0000_0000, 0x04_02_0001_0000),
    ("load",),
    ("base in use", 0x1_0000),
    ("fill address", 3, 0x1_0C00),
    ("frame", 0x08_03_0000_0000, 0x0C_03_0000_0000),
    ("frame", 0x00_02_0000_0000, 0x04_02_0002_0000),
    ("base in use", 0x1_0000),
    ("load",),
    ("base in use", 0x2_0000),
    ("fill address", 3, 0x2_0C00),
    ("ring reset",),
    ("frame", 0x00_02_0000_0000, 0x04_02_0000_0000),
    ("base in use", 0x2_0000),
    ("load",),
    ("base in use", 0),
]

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(f"{name}: got {got!r}, expected {expected!r}")


def voxel_bytes(value):
    brick = []
    for voxel in range(64):
        lx, ly, lz = voxel & 3, (voxel >> 2) & 3, voxel >> 4
        brick += [value(lx, ly, lz, channel) for channel in range(16)]
    return brick


def load(sampler, words):
    for data, last in words:
        check(f"forwarded {data:#x}", sampler.push_index(data, last), (data, last))


def patch_frame(address, word):
    words = [(0x1000_0000_0000_0001 | address << 32, 0)]
    words += [(directory, 0) for directory in DIRECTORY_WORDS]
    words += [(word, 0), (0x2000_0000_0000_0001 | address << 32, 1)]
    return words


def test_arithmetic():
    for value, bits, expected in ROUNDING:
        check(f"round {value} by {bits}", ref.round_half_even(value, bits), expected)
    for value, expected in SATURATION:
        check(f"saturate {value}", ref.saturate(value), expected)
    for a, b, fraction, bits, expected in LERPS:
        check(f"lerp {a} {b} {fraction} F{bits}", ref.lerp(a, b, fraction, bits), expected)
    for corners, fx, fy, fz, expected in TRILINEAR:
        check(f"trilinear {corners} {fx} {fy} {fz}", ref.trilinear(corners, fx, fy, fz), expected)
    for value, weight, expected in WEIGHING:
        check(f"weigh {value} {weight}", ref.weigh(value, weight), expected)
    for value, expected in WRAPPING:
        check(f"wrap {value}", ref.wrap_sum(value), expected)
    for value, expected in FINISHING:
        check(f"finish {value}", ref.finish(value), expected)


def test_formats():
    for word, x, y, z, weight, head, query, origin, fractions in POINTS:
        point = ref.decode_point(word)
        check(f"decode {word:#x}", (point.x, point.y, point.z, point.weight, point.head, point.query), (x, y, z, weight, head, query))
        check(f"origin {word:#x}", point.origin, origin)
        check(f"fractions {word:#x}", point.fractions, fractions)
        check(f"encode {word:#x}", ref.encode_point(x, y, z, weight, head, query), word)
    for lx, ly, lz, channel, expected in BRICK_OFFSETS:
        check(f"offset {lx} {ly} {lz} {channel}", ref.brick_offset(lx, ly, lz, channel), expected)
    for beat, expected in BEAT_VOXELS:
        check(f"beat voxels {beat}", ref.beat_voxels(beat), expected)
    for base, number, expected in FILL_ADDRESSES:
        check(f"fill address {base:#x} {number}", ref.fill_address(base, number), expected)

    counting = [index & 0xFF for index in range(1024)]
    beats = ref.fill_beats(counting)
    for beat, expected in FILL_BEATS:
        check(f"fill beat {beat}", beats[beat], expected)
    check("brick from beats", ref.brick_from_beats(beats), [ref.to_signed(value, 8) for value in counting])

    result = ref.Result(PACKED_CHANNELS, 2, 42, True, True)
    check("result tdata", result.tdata, PACKED_TDATA)
    check("result tuser", result.tuser, PACKED_TUSER)


def build_sampler():
    sampler = ref.Sampler()
    sampler.ring_frame(0x08_02_8000_0000)
    sampler.ring_frame(0x08_03_0000_0000)
    load(sampler, FRAME_A)
    load(sampler, FRAME_B)
    for address, word in LEAF_PATCHES:
        load(sampler, patch_frame(address, word))
    check("base in use", sampler.grid.base, 0x8000_0000)
    for number in range(1, 9):
        sampler.grid.put_brick(number, voxel_bytes(lambda lx, ly, lz, channel, number=number: 10 * number + channel))
    sampler.grid.put_brick(9, voxel_bytes(lambda lx, ly, lz, channel: 127))
    sampler.grid.put_brick(10, voxel_bytes(lambda lx, ly, lz, channel: lx + 4 * ly + 16 * lz - 32 + channel))
    sampler.grid.put_brick(11, voxel_bytes(lambda lx, ly, lz, channel: channel - 8))
    sampler.grid.put_brick(291, voxel_bytes(lambda lx, ly, lz, channel: 64 - channel))
    return sampler


def test_grid():
    sampler = build_sampler()
    grid = sampler.grid
    check("directory", {index: entry for index, entry in enumerate(grid.directory) if entry}, DIRECTORY)
    check("leaf 0", grid.leaf[0], 0x0009_FFFF_0002_0001)
    check("leaf 18", grid.leaf[18], 0xFFFF_FFFF_0008_0007)
    check("leaf 383", grid.leaf[383], 0x0123_FFFF_FFFF_FFFF)
    check("leaf 385", grid.leaf[385], 0x0008_FFFF_FFFF_FFFF)
    check("leaf 462", grid.leaf[462], 0xFFFF_FFFF_FFFF_0003)
    check("load status", sampler.ring.status, 0)

    for vx, vy, vz, expected in BRICKS:
        check(f"brick at {vx} {vy} {vz}", grid.brick_at(vx, vy, vz), expected)

    for x, y, z, channel0, channel7, channel15 in SAMPLES:
        values, error = ref.sample(grid, ref.Point(x, y, z, 0, 0, 0))
        check(f"sample {x} {y} {z}", (values[0], values[7], values[15], error), (channel0, channel7, channel15, False))


def test_read_errors():
    sampler = ref.Sampler()
    load(sampler, FRAME_A)
    sampler.grid.put_brick(1, voxel_bytes(lambda lx, ly, lz, channel: 10 + channel))
    sampler.grid.put_brick(2, voxel_bytes(lambda lx, ly, lz, channel: 20 + channel))
    sampler.grid.mark_bad_beat(1, 0)
    for x, y, z, channel0, channel7, channel15, error in READ_ERROR_SAMPLES:
        values, got_error = ref.sample(sampler.grid, ref.Point(x, y, z, 0, 0, 0))
        check(f"read error sample {x}", (values[0], values[7], values[15], got_error), (channel0, channel7, channel15, error))

    results = [sampler.push_point(ref.encode_point(x, 0, 0, 64, 3, 7), last)
               for x, last in ((1280, 0), (512, 0), (1280, 0), (1280, 1))]
    result = results[-1]
    check("read error group", (result.channels[0], result.channels[7], result.channels[15]), (4480, 6272, 8320))
    check("read error flag", (result.error, result.head, result.query), (True, 3, 7))
    check("read error leaves GROUP clear", sampler.ring_frame(0x00_04_0000_0000), 0x04_04_0000_0000)


def test_groups():
    sampler = build_sampler()
    for points, channels, head, query, error, tuser in GROUPS:
        results = [sampler.push_point(ref.encode_point(*point), index == len(points) - 1) for index, point in enumerate(points)]
        check(f"open group {points}", results[:-1], [None] * (len(points) - 1))
        result = results[-1]
        check(f"group {points}", (list(result.channels), result.head, result.query, result.error), (channels, head, query, error))
        check(f"group tuser {points}", result.tuser, tuser)
    check("points counted", sampler.ring_frame(0x00_05_0000_0000), 0x04_05_0000_001C)
    check("group status", sampler.ring_frame(0x00_04_0000_0000), 0x04_04_0000_0008)

    sampler = build_sampler()
    sampler.push_point(ref.encode_point(5376, 256, 256, 64, 3, 9), 0)
    sampler.push_point(ref.encode_point(5376, 256, 256, 64, 3, 9), 0)
    sampler.reset_main()
    check("status after main reset", sampler.ring_frame(0x00_04_0000_0000), 0x04_04_0000_0000)
    check("directory after main reset", any(sampler.grid.directory), False)
    load(sampler, FRAME_A)
    results = [sampler.push_point(ref.encode_point(*P), index == 3) for index in range(4)]
    result = results[-1]
    check("group after main reset", (list(result.channels), result.head, result.query, result.error), (FOURTHS, 1, 5, False))
    check("group tdata", result.tdata, FOURTHS_TDATA)
    check("points after main reset", sampler.ring_frame(0x00_05_0000_0000), 0x04_05_0000_0004)

    group = ref.Group()
    for _ in range(4):
        group.add(ref.Point(0, 0, 0, 2, 0, 0), TIE_SAMPLES)
    check("group ties", list(group.result().channels), TIE_RESULTS)


def test_loads():
    for name, rows, directory, leaf in LOADS:
        grid = ref.Grid()
        loader = ref.IndexLoader(grid)
        grid.directory = [0xF] * 64
        for position, (data, last, event, state) in enumerate(rows):
            if data == "reset":
                loader.reset()
                check(f"load '{name}' reset", loader.state, state)
                continue
            check(f"load '{name}' word {position}", (loader.push(data, last), loader.state), (event, state))
        if directory is not None:
            check(f"load '{name}' directory", {index: entry for index, entry in enumerate(grid.directory) if entry}, directory)
        for address, expected in leaf.items():
            check(f"load '{name}' leaf {address}", grid.leaf[address], expected)

    sampler = ref.Sampler()
    check("forward on error", sampler.push_index(0x1234, 0), (0x1234, 0))
    check("load status", sampler.ring_frame(0x00_04_0000_0000), 0x04_04_0000_0004)


def test_ring():
    ring = ref.RingRegisters()
    for step in RING:
        kind = step[0]
        if kind == "frame":
            check(f"ring {step[1]:#014x}", ring.serve(step[1]), step[2])
        elif kind == "raise":
            ring.raise_status(step[1])
        elif kind == "counter":
            ring.counters[step[1]] = step[2]
        elif kind == "reset":
            ring.reset()
        elif kind == "base":
            check("committed base", ring.base, step[1])

    sampler = ref.Sampler()
    for step in BASE_STEPS:
        kind = step[0]
        if kind == "frame":
            check(f"base ring {step[1]:#014x}", sampler.ring_frame(step[1]), step[2])
        elif kind == "load":
            load(sampler, FRAME_EMPTY)
        elif kind == "base in use":
            check("base in use", sampler.grid.base, step[1])
        elif kind == "fill address":
            check("fill address in use", ref.fill_address(sampler.grid.base, step[1]), step[2])
        elif kind == "ring reset":
            sampler.reset_ring()


def main():
    test_arithmetic()
    test_formats()
    test_grid()
    test_read_errors()
    test_groups()
    test_loads()
    test_ring()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_ref: {checks} checks, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
