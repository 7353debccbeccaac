# ----------------------------------------------------------------------------
# __main__.py : command line encoder and decoder
# ----------------------------------------------------------------------------

import argparse
import sys

from . import Encoder, decode_records


def read_lines(path):
    stream = sys.stdin if path == "-" else open(path)
    with stream:
        return [line.split("#")[0].strip() for line in stream if line.split("#")[0].strip()]


def encode(arguments):
    encoder = Encoder()
    for line in read_lines(arguments.records):
        record = bytes.fromhex(line)
        words = encoder.encode_record(record)
        if arguments.tokens:
            print("#", " ".join(map(str, encoder.last_tokens)))
        for word, last in words:
            print(f"{word:08x} {int(last)}")


def decode(arguments):
    words = [int(line.split()[0], 16) for line in read_lines(arguments.words)]
    for record in decode_records(words):
        print(record.hex())


def main():
    parser = argparse.ArgumentParser(prog="python3 -m aldc_model")
    commands = parser.add_subparsers(dest="command", required=True)

    # encode
    command = commands.add_parser("encode", help="records as hex lines to compressed words")
    command.add_argument("records", help="file of records, one hex line each, or -")
    command.add_argument("--tokens", action="store_true", help="print each record's tokens first")
    command.set_defaults(run=encode)

    # decode
    command = commands.add_parser("decode", help="compressed words to records as hex lines")
    command.add_argument("words", help="file of words in hex, one a line, or -")
    command.set_defaults(run=decode)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
