# ----------------------------------------------------------------------------
# test_command_line.py : encode and decode through python3 -m aldc_model
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

from aldc_model import Encoder
from tests.streams import mixed_records, seeded

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(*arguments, stdin=""):
    return subprocess.run([sys.executable, "-m", "aldc_model", *arguments], cwd=MODEL,
                          input=stdin, capture_output=True, text=True, check=True).stdout


class CommandLine(unittest.TestCase):

    def test_encode_file_and_decode(self):
        records = mixed_records(seeded(61), 900, longest=120)
        with tempfile.NamedTemporaryFile("w", suffix=".hex") as lines:
            lines.write("# records\n" + "".join(record.hex() + "\n" for record in records))
            lines.flush()
            output = run("encode", lines.name)

        encoder = Encoder()
        expected = [word for record in records for word in encoder.encode_record(record)]
        self.assertEqual(output, "".join(f"{word:08x} {int(last)}\n" for word, last in expected))
        self.assertEqual(run("decode", "-", stdin=output).split(), [record.hex() for record in records])

    def test_tokens_listing(self):
        self.assertEqual(run("encode", "--tokens", "-", stdin="616161\n"),
                         "# Literal(value=97) Copy(length=2, displacement=0)\n30c003ff 0\ne0000000 1\n")


if __name__ == "__main__":
    unittest.main()
