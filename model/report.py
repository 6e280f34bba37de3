# Report assembly

from model.quantize import quantize_layer, pack_layer


def header_word(errors, group, rank, beams, occasion):
    value = (errors & 0xFF) | ((group & 0xF) << 8) | ((rank & 1) << 12)
    for n, beam in enumerate(beams):
        value |= (beam & 0xFF) << (16 + 8 * n)
    return value | ((occasion & 0xFFFF) << 48)


def build_report(errors, group, rank, beams, occasion, layers):
    """layers: dicts with subband (global 0..15), layer, coef, zero.

    Returns the 17 report beats. With rank 0 only layer 0 is used.
    """
    fields = [[0, 0] for _ in range(16)]
    for layer in layers:
        if layer["layer"] > rank:
            continue
        quantized = quantize_layer(layer["coef"], layer["zero"])
        fields[layer["subband"]][layer["layer"]] = pack_layer(quantized)
    beats = [header_word(errors, group, rank, beams, occasion)]
    for low, high in fields:
        beats.append(low | (high << 64))
    return beats
