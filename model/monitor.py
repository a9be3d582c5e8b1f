OSCILLATORS = 8
BANDS = 16
COUNT_MAX = 0xFFFF


def band(temperature):
    return min(max((temperature - 40) // 5, 0), BANDS - 1)


def raw_count(oscillator, exponent):
    cycles = 256 << exponent
    return min(COUNT_MAX, (cycles * (24 + oscillator)) >> 4)


def corrected(raw, lambdas, temperature, reference):
    correction = (lambdas[band(temperature)] * (temperature - reference) + 128) >> 8
    return min(max(raw + correction, 0), COUNT_MAX)


def measure_round(lambdas, temperature, reference, exponent):
    raws = [raw_count(i, exponent) for i in range(OSCILLATORS)]
    return raws, [corrected(raw, lambdas, temperature, reference) for raw in raws]
