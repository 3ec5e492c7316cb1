#!/usr/bin/env python3
"""usage: trace_check.py WORDS DECODED

Decodes every stream that the encoder testbench captured with the model's trace decoder and compares the
result with the testbench's own decoding."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
from fexp import trace  # noqa: E402


def read_streams(path):
    streams, words = [], None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "stream":
                words = []
            elif line.startswith("end "):
                streams.append(trace.from_words(words)[:int(line.split()[1])])
                words = None
            elif line:
                words.append(int(line, 16))
    if words is not None:
        sys.exit(f"trace_check: {path} ends inside a stream")
    return streams


def read_logs(path):
    logs, lines = [], None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "stream":
                lines = []
                logs.append(lines)
            elif line:
                lines.append(line)
    return logs


def model_log(halfwords):
    stream = trace.decode(halfwords)
    if stream.problems:
        raise ValueError("; ".join(stream.problems[:3]))
    if stream.incomplete:
        raise ValueError(stream.incomplete)
    return [trace.format_entry(entry) for entry in stream.entries]


def keyed(lines):
    # a gap is compared together with the count of issues before it
    records, gaps, issues = [], [], 0
    for line in lines:
        if line.startswith("gap"):
            gaps.append((issues, line))
        else:
            records.append(line)
            issues += " issue " in line
    return records, gaps


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    streams, logs = read_streams(argv[0]), read_logs(argv[1])
    if not streams:
        sys.exit("trace_check: no stream captured")
    if len(streams) != len(logs):
        sys.exit(f"trace_check: {len(streams)} streams of words but {len(logs)} decoded logs")
    records = 0
    for number, (halfwords, expected) in enumerate(zip(streams, logs)):
        try:
            got = model_log(halfwords)
        except ValueError as error:
            sys.exit(f"trace_check: stream {number}: {error}")
        if keyed(got) != keyed(expected):
            for line_number, (mine, theirs) in enumerate(zip(got, expected)):
                if mine != theirs:
                    sys.exit(f"trace_check: stream {number} line {line_number}: model '{mine}', "
                             f"testbench '{theirs}'")
            sys.exit(f"trace_check: stream {number}: model {len(got)} lines, testbench {len(expected)}")
        records += len(got)
    print(f"trace_check: {len(streams)} streams and {records} lines agree with the model decoder")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
