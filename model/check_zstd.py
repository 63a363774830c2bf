#!/usr/bin/env python3
# ============================================================================
# check_zstd.py : cross-check of model and cases against zstandard
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zstandard

import gen_cases
import huf_model as model

MAGIC = b"\x28\xb5\x2f\xfd"


# ============================================================================
# Frame wrapping
# ============================================================================

def wrap(sections, content_size):
    """One frame holding each literals section as a block with zero sequences."""
    frame = bytearray(MAGIC)
    frame += bytes([0x80, 0x38])
    frame += content_size.to_bytes(4, "little")
    for index, section in enumerate(sections):
        content = bytes(section) + b"\x00"
        last = int(index == len(sections) - 1)
        frame += (last | 2 << 1 | len(content) << 3).to_bytes(3, "little")
        frame += content
    return bytes(frame)


def zstd_decode(sections, content_size):
    return zstandard.ZstdDecompressor().decompress(wrap(sections, content_size))


def section_length(data):
    descriptor = model.Descriptor(model.descriptor_value(0, data[:5]))
    return descriptor.header_bytes + descriptor.comp


# ============================================================================
# Generated sections
# ============================================================================

def chains_of(case):
    """Runs of a Compressed section and the error-free Treeless ones that reuse its tree.

    Each link is (entry, section bytes, literals encoded, literals of the model).
    A section that fails only the fit check is replaced by its stand-in, which
    holds the same tree with the right size, so that the Treeless sections
    after it can be checked.
    """
    chains = []
    chain = None
    skipped = 0
    for entry, result in zip(case.entries, case.results):
        if entry.section is None or result.rule:
            continue
        section = entry.section
        if section.block_type == model.BLOCK_COMPRESSED:
            chain = None
            if not result.error:
                data = case.memory.read(section.addr, len(section.data))
                chain = [(entry, data, section.literals, result.literals)]
            elif entry.stand_in is not None and result.detail == "tree fit":
                stand_in = entry.stand_in
                chain = [(entry, stand_in.data, stand_in.literals, stand_in.literals)]
            if chain:
                chains.append(chain)
        elif not result.error:
            if chain:
                data = case.memory.read(section.addr, len(section.data))
                chain.append((entry, data, section.literals, result.literals))
            else:
                skipped += 1
    return chains, skipped


def check_generated(seed, names, tally):
    for name in names:
        case = gen_cases.build(name, seed)
        chains, skipped = chains_of(case)
        passed = failed = 0
        for chain in chains:
            sections = [data for _, data, _, _ in chain]
            total = sum(len(literals) for _, _, _, literals in chain)
            try:
                output = zstd_decode(sections, total)
            except zstandard.ZstdError as failure:
                output = b""
                print(f"  {name}: zstd rejects a chain: {failure}")
            start = 0
            for entry, _, encoded, literals in chain:
                part = output[start:start + len(literals)]
                start += len(literals)
                if part == encoded == literals:
                    passed += 1
                else:
                    failed += 1
                    print(f"  {name}: mismatch at section 0x{entry.section.addr:x} ({entry.note})")
        tally["generated passed"] += passed
        tally["generated failed"] += failed
        print(f"{name:9s} sections checked against zstd: {passed} passed, {failed} failed, "
              f"{skipped} treeless skipped (no tree in the frame)")


# ============================================================================
# Sections from the zstandard compressor
# ============================================================================

def frame_blocks(frame):
    descriptor = frame[4]
    single = (descriptor >> 5) & 1
    position = 5 + (0 if single else 1)
    position += [0, 1, 2, 4][descriptor & 3]
    position += [single, 2, 4, 8][descriptor >> 6]
    while True:
        header = int.from_bytes(frame[position:position + 3], "little")
        position += 3
        block_type = (header >> 1) & 3
        size = 1 if block_type == 1 else header >> 3
        yield block_type, frame[position:position + size]
        position += size
        if header & 1:
            break


def zstd_sections(rng, count):
    """Compressed and Treeless literals sections of real frames, grouped by frame."""
    frames = []
    found = 0
    while found < count:
        source = gen_cases.TextSource(random.Random(rng.getrandbits(32)))
        level = rng.choice([1, 3, 9, 19])
        compressor = zstandard.ZstdCompressor(level=level).compressobj()
        frame = bytearray()
        for _ in range(rng.randint(2, 8)):
            frame += compressor.compress(source.text(rng.choice([rng.randint(300, 1500), rng.randint(2000, 16384)])))
            frame += compressor.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
        frame += compressor.flush()
        sections = []
        for block_type, content in frame_blocks(bytes(frame)):
            if block_type == 2 and content[0] & 3 in (model.BLOCK_COMPRESSED, model.BLOCK_TREELESS):
                sections.append(bytes(content[:section_length(content)]))
        if sections:
            frames.append(sections)
            found += len(sections)
    return frames


def model_decode(sections):
    """Places sections in memory and runs the model on their descriptors."""
    memory = bytearray()
    base = gen_cases.BASE_ADDR + 5
    descriptors = []
    for section in sections:
        addr = base + len(memory)
        descriptor = model.Descriptor(model.descriptor_value(addr, section[:5]))
        jump = b""
        if descriptor.four:
            tree_size = model.tree_size_of(section[descriptor.header_bytes]) if descriptor.compressed else 0
            start = descriptor.header_bytes + tree_size
            jump = section[start:start + 6]
        descriptors.append(model.descriptor_value(addr, section[:descriptor.header_bytes], jump))
        memory += section + bytes(37)
    return model.run(model.Memory(base, bytes(memory)), descriptors)


def check_compressor(seed, count, tally):
    rng = random.Random(f"{seed}:zstd")
    frames = zstd_sections(rng, count)
    kinds = {"fse": 0, "direct": 0, "treeless": 0, "four": 0, "single": 0}
    passed = failed = 0
    for sections in frames:
        results = model_decode(sections)
        total = sum(result.regen for result in results)
        output = zstd_decode(sections, total)
        start = 0
        for section, result in zip(sections, results):
            descriptor = result.descriptor
            if descriptor.compressed:
                kinds["fse" if section[descriptor.header_bytes] < 128 else "direct"] += 1
            else:
                kinds["treeless"] += 1
            kinds["four" if descriptor.four else "single"] += 1
            part = output[start:start + result.regen]
            start += result.regen
            if not result.error and part == result.literals:
                passed += 1
            else:
                failed += 1
                print(f"  zstd section mismatch: {result.detail or 'literals differ'}")
    tally["compressor passed"] += passed
    tally["compressor failed"] += failed
    summary = ", ".join(f"{key} {value}" for key, value in kinds.items())
    print(f"zstd-made sections decoded by the model: {passed} passed, {failed} failed ({summary})")


# ============================================================================
# Case files on disk
# ============================================================================

def check_files(root, names, tally):
    for name in names:
        directory = os.path.join(root, name)
        if not os.path.isdir(directory):
            print(f"{name:9s} case files missing in {root}")
            tally["files failed"] += 1
            continue
        problems, _, _ = model.check_case(directory)
        state = "passed" if not problems else "failed"
        tally[f"files {state}"] += 1
        print(f"{name:9s} case files decoded by the model: {state}")
        for problem in problems[:5]:
            print(f"  {problem}")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check generated sections and zstandard-made sections against zstandard.",
        epilog="example: model/check_zstd.py --cases tests/cases")
    parser.add_argument("--seed", type=int, default=gen_cases.DEFAULT_SEED)
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    parser.add_argument("--zstd-sections", type=int, default=40)
    arguments = parser.parse_args(argv)

    tally = {key: 0 for key in ("generated passed", "generated failed", "compressor passed",
                                "compressor failed", "files passed", "files failed")}
    check_files(arguments.cases, gen_cases.CASE_NAMES, tally)
    check_generated(arguments.seed, gen_cases.CASE_NAMES, tally)
    check_compressor(arguments.seed, arguments.zstd_sections, tally)

    passed = tally["generated passed"] + tally["compressor passed"] + tally["files passed"]
    failed = tally["generated failed"] + tally["compressor failed"] + tally["files failed"]
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
