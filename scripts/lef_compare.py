#!/usr/bin/env python3
"""Compare the outline and pins of one macro in two LEF files, for a drop-in replacement."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# Tokens with their line numbers; comments run from # to the end of the line
def tokenize(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split('#', 1)[0]
            for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((match.group(0), number))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.dbu = None
        self.macros = {}

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f'{self.path} line {line}: {message}')

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token, line = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
        if token is None:
            self.fail('unexpected end of file')
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'", line)
        self.position += 1
        return token

    # Arguments up to the closing semicolon
    def statement(self):
        words = []
        while self.peek() != ';':
            words.append(self.take())
        self.take(';')
        return words

    def number(self, text):
        try:
            return Decimal(text)
        except InvalidOperation:
            self.fail(f"'{text}' is not a number")

    # Coordinates as exact decimals, so that 63.84 and 63.840 compare equal
    def units(self, text):
        value = self.number(text)
        if self.dbu is None:
            self.fail('coordinates before DATABASE MICRONS')
        if (value * self.dbu) % 1 != 0:
            self.fail(f'{text} is off the database grid')
        return value

    def parse(self):
        while self.position < len(self.tokens):
            keyword, line = self.tokens[self.position]
            self.position += 1
            if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'):
                self.statement()
            elif keyword == 'UNITS':
                self.parse_units()
            elif keyword == 'MACRO':
                self.parse_macro()
            elif keyword == 'END' and self.peek() == 'LIBRARY':
                self.take()
                if self.position != len(self.tokens):
                    self.fail('text after END LIBRARY')
            else:
                self.fail(f"unparsed statement '{keyword}' at the library level", line)
        return self

    def parse_units(self):
        while True:
            keyword = self.take()
            if keyword == 'END':
                self.take('UNITS')
                return
            if keyword != 'DATABASE':
                self.fail(f"unparsed statement '{keyword}' in UNITS")
            words = self.statement()
            if len(words) != 2 or words[0] != 'MICRONS':
                self.fail('DATABASE MICRONS needs one value')
            self.dbu = int(words[1])

    def parse_macro(self):
        name = self.take()
        macro = {'origin': None, 'size': None, 'class': None, 'pins': {}}
        while True:
            keyword, line = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
            if keyword is None:
                self.fail(f'macro {name} has no END')
            self.position += 1
            if keyword == 'END':
                self.take(name)
                break
            elif keyword in ('FOREIGN', 'SYMMETRY', 'SITE'):
                self.statement()
            elif keyword == 'CLASS':
                macro['class'] = ' '.join(self.statement())
            elif keyword == 'ORIGIN':
                words = self.statement()
                if len(words) != 2:
                    self.fail('ORIGIN needs two values', line)
                macro['origin'] = (self.units(words[0]), self.units(words[1]))
            elif keyword == 'SIZE':
                words = self.statement()
                if len(words) != 3 or words[1] != 'BY':
                    self.fail('SIZE needs the form w BY h', line)
                macro['size'] = (self.units(words[0]), self.units(words[2]))
            elif keyword == 'PIN':
                pin_name = self.take()
                if pin_name in macro['pins']:
                    self.fail(f'pin {pin_name} is given twice', line)
                macro['pins'][pin_name] = self.parse_pin(pin_name)
            elif keyword == 'OBS':
                self.parse_shapes('OBS')
            else:
                self.fail(f"unparsed statement '{keyword}' in macro {name}", line)
        if macro['size'] is None:
            self.fail(f'macro {name} has no SIZE')
        if name in self.macros:
            self.fail(f'macro {name} is given twice')
        self.macros[name] = macro

    def parse_pin(self, name):
        pin = {'direction': None, 'use': None, 'ports': []}
        while True:
            keyword, line = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
            if keyword is None:
                self.fail(f'pin {name} has no END')
            self.position += 1
            if keyword == 'END':
                self.take(name)
                break
            elif keyword in ('DIRECTION', 'USE'):
                field = keyword.lower()
                if pin[field] is not None:
                    self.fail(f'pin {name} gives {keyword} twice', line)
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"pin {name}: {keyword} {' '.join(words)} is not one value", line)
                pin[field] = words[0]
            elif keyword == 'PORT':
                pin['ports'].append(self.parse_shapes(f'a PORT of pin {name}'))
            else:
                self.fail(f"unparsed statement '{keyword}' in pin {name}", line)
        if not pin['ports']:
            self.fail(f'pin {name} has no PORT')
        return pin

    # LAYER and RECT statements up to END; anything else in a PORT or OBS stops the run
    def parse_shapes(self, where):
        shapes = []
        layer = None
        while True:
            keyword, line = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
            if keyword is None:
                self.fail(f'{where} has no END')
            self.position += 1
            if keyword == 'END':
                return tuple(sorted(shapes))
            elif keyword == 'LAYER':
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"LAYER {' '.join(words)} in {where} has options that are not read", line)
                layer = words[0]
            elif keyword == 'RECT':
                words = self.statement()
                if len(words) != 4:
                    self.fail(f"RECT {' '.join(words)} in {where} is not four coordinates", line)
                if layer is None:
                    self.fail(f'RECT before any LAYER in {where}', line)
                x0, y0, x1, y1 = (self.units(word) for word in words)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                self.fail(f"unparsed statement '{keyword}' in {where}", line)


def read_macro(path, name):
    parser = Parser(path).parse()
    if parser.dbu is None:
        raise LefError(f'{path}: no DATABASE MICRONS')
    if name is None:
        if len(parser.macros) != 1:
            raise LefError(f'{path}: {len(parser.macros)} macros, name the one to compare')
        name = next(iter(parser.macros))
    if name not in parser.macros:
        raise LefError(f'{path}: no macro {name}')
    return name, parser.macros[name]


def coordinates(values):
    return ' '.join(f'{value.normalize():f}' for value in values)


def shape_text(shape):
    return f'{shape[0]} ({coordinates(shape[1:])})'


def compare(reference, candidate):
    differences = []
    counts = {'pins': 0, 'supply pins': 0, 'shapes': 0, 'supply shapes': 0}

    # Outline; a LEF without ORIGIN has its origin at 0 0
    for macro in (reference, candidate):
        if macro['origin'] is None:
            macro['origin'] = (Decimal(0), Decimal(0))
    for field in ('size', 'origin'):
        if reference[field] != candidate[field]:
            differences.append(f'outline: {field.upper()} {coordinates(reference[field])} in the reference, '
                               f'{coordinates(candidate[field])} in the candidate')
    if reference['class'] != candidate['class']:
        differences.append(f"outline: CLASS {reference['class']} in the reference, {candidate['class']} in the candidate")

    # Pins
    for name in sorted(set(reference['pins']) - set(candidate['pins'])):
        differences.append(f'pin {name}: only in the reference')
    for name in sorted(set(candidate['pins']) - set(reference['pins'])):
        differences.append(f'pin {name}: only in the candidate')
    for name in sorted(set(reference['pins']) & set(candidate['pins'])):
        ours, theirs = reference['pins'][name], candidate['pins'][name]
        counts['pins'] += 1
        if ours['use'] in ('POWER', 'GROUND'):
            counts['supply pins'] += 1
        for field in ('direction', 'use'):
            if ours[field] != theirs[field]:
                differences.append(f'pin {name}: {field.upper()} {ours[field]} in the reference, '
                                   f'{theirs[field]} in the candidate')
        ours_shapes = Counter(shape for port in ours['ports'] for shape in port)
        theirs_shapes = Counter(shape for port in theirs['ports'] for shape in port)
        counts['shapes'] += sum(ours_shapes.values())
        if ours['use'] in ('POWER', 'GROUND'):
            counts['supply shapes'] += sum(ours_shapes.values())
        for shape in sorted((ours_shapes - theirs_shapes).elements()):
            differences.append(f'pin {name}: shape {shape_text(shape)} only in the reference')
        for shape in sorted((theirs_shapes - ours_shapes).elements()):
            differences.append(f'pin {name}: shape {shape_text(shape)} only in the candidate')
        if ours_shapes == theirs_shapes and sorted(ours['ports']) != sorted(theirs['ports']):
            differences.append(f"pin {name}: the same shapes in {len(ours['ports'])} ports in the reference, "
                               f"{len(theirs['ports'])} in the candidate")
    return differences, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='LEF of the macro that is replaced')
    parser.add_argument('candidate', help='LEF of the replacement')
    parser.add_argument('--macro', help='macro to compare (default: the only one in each file)')
    parser.add_argument('--out', help='result file, written as printed')
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        name_reference, reference = read_macro(args.reference, args.macro)
        name_candidate, candidate = read_macro(args.candidate, args.macro)
        if name_reference != name_candidate:
            lines.append(f'FAIL macro {name_reference} in the reference, {name_candidate} in the candidate')
            status = 1
        else:
            differences, counts = compare(reference, candidate)
            for difference in differences:
                lines.append(f'DIFF {difference}')
            lines.append(f"compared {name_reference}: outline, {counts['pins']} pins "
                         f"({counts['supply pins']} supply), {counts['shapes']} shapes ({counts['supply shapes']} supply)")
            if differences:
                lines.append(f'FAIL {len(differences)} differences')
                status = 1
    except (LefError, OSError) as error:
        lines.append(f'FAIL cannot read {error}')
        status = 2
    lines.append(f"verdict {'FAIL' if status else 'PASS'}")

    print('\n'.join(lines))
    if args.out:
        with open(args.out, 'w') as out:
            out.write('\n'.join(lines) + '\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
