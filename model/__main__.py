import random

from . import frl, sdi, stream


def picture(y):
    rng = random.Random(y)
    return [rng.randrange(1024) for _ in range(stream.PIXELS)], [rng.randrange(1024) for _ in range(stream.PAIRS)]


def main():
    chars = stream.source_frame(2, picture, packets_before=[stream.vendor_packet([(6, 12)])])
    lanes = frl.encode_lanes(chars)
    decoded = [frl.decode_lane(words, n) for n, words in enumerate(lanes)]
    result = stream.parse(frl.merge(decoded))
    frame = result["frames"][0]
    store = stream.store_of(frame)
    same = all(store[y] == picture(y) for y in range(2))
    print(f"lane words {len(lanes[0])}, lines {sorted(frame['lines'])}, pictures equal {same}, "
          f"PID_LINE {frame['config'][stream.ADDRESS['PID_LINE']]}")
    print(f"RS generator {[hex(v) for v in frl.RS_GENERATOR]}")
    print(f"XYZ active EAV {sdi.xyz(42, 1):03X} SAV {sdi.xyz(42, 0):03X}, "
          f"blanking EAV {sdi.xyz(1, 1):03X} SAV {sdi.xyz(1, 0):03X}")


main()
