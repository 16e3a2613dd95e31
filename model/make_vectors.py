import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fsr_model as fsr


def output_packets(geometry, source, frame):
    """Packets describing fields 1 and 2 of one frame as a playout port sends them."""
    picture = fsr.Picture(geometry, source)
    words = fsr.pack_frame(picture.frame(frame))
    store = fsr.FrameStore(geometry)
    assert store.ingest(source, words)
    playout = fsr.Playout(geometry)
    _, first = playout.frame(store.fetch(source, 0))
    _, second = playout.frame(store.fetch(source, 0))
    return words, [first[1], second[0]]


def black_packets(geometry):
    playout = fsr.Playout(geometry)
    playout.frame(None)
    _, first = playout.frame(None)
    _, second = playout.frame(None)
    return [first[1], second[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for suffix, geometry in (("", fsr.BENCH_625), ("_525", fsr.BENCH_525)):
        words, packets = output_packets(geometry, 0, 0)
        assert len(words) == geometry.frame_words
        fsr.write_hex(out / f"packed_frame{suffix}.hex", words, 8)
        fsr.write_hex(out / f"edh_packets{suffix}.hex", [w for p in packets for w in p], 3)
        fsr.write_hex(out / f"edh_black{suffix}.hex", [w for p in black_packets(geometry) for w in p], 3)


if __name__ == "__main__":
    main()
