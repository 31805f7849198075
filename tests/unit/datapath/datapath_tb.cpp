// ------------------------------------------------------------------
// datapath_tb.cpp : random window rows against a software model
// ------------------------------------------------------------------

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <vector>

#include "Vmfsr_merge_datapath.h"
#include "verilated.h"

// ==================================================================
// Model of the weight and sum arithmetic
// ==================================================================

struct Record {
    int a;
    int b;
    int c;
    int rob;
};

struct Frame {
    int fx;
    int fy;
    int ax;
    int ay;
    Record terms[4];
    int sample[3][3];
    int colour[3][3];
};

struct Pixel {
    Frame frame[4];
    bool unit_last;
};

struct Sums {
    uint32_t s[3];
    uint32_t w[3];
    bool last;
};

static int exp_table[256];
static long q_negative = 0;
static long q_in_table = 0;
static long q_beyond = 0;

static void build_exp_table() {
    for (int k = 0; k < 256; k++) {
        exp_table[k] = static_cast<int>(std::floor(255.0 * std::exp(-k / 64.0) + 0.5));
    }
}

// Floor division by 64, as the arithmetic shift in the specification
static int lerp(int p0, int p1, int weight) {
    int sum = p0 * (64 - weight) + p1 * weight + 32;
    return sum >= 0 ? sum / 64 : -((-sum + 63) / 64);
}

static int interpolate(const Frame &f, int Record::*field) {
    int h0 = lerp(f.terms[0].*field, f.terms[1].*field, f.ax);
    int h1 = lerp(f.terms[2].*field, f.terms[3].*field, f.ax);
    return lerp(h0, h1, f.ay);
}

static Sums model(const Pixel &p) {
    Sums out = {};
    for (const Frame &f : p.frame) {
        int64_t A = interpolate(f, &Record::a);
        int64_t B = interpolate(f, &Record::b);
        int64_t C = interpolate(f, &Record::c);
        int64_t R = interpolate(f, &Record::rob);
        for (int j = -1; j <= 1; j++) {
            for (int i = -1; i <= 1; i++) {
                int64_t u = 16 * i - f.fx;
                int64_t v = 16 * j - f.fy;
                int64_t q = A * u * u + 2 * B * u * v + C * v * v;
                int64_t k = q < 0 ? 0 : q >> 9;
                q_negative += q < 0;
                q_in_table += q >= 0 && k <= 255;
                q_beyond += k > 255;
                int64_t e = k > 255 ? 0 : exp_table[k];
                int64_t w = (e * R) >> 6;
                int s = f.sample[j + 1][i + 1];
                int colour = f.colour[j + 1][i + 1];
                out.s[colour] += static_cast<uint32_t>(w * s);
                out.w[colour] += static_cast<uint32_t>(w);
            }
        }
    }
    out.last = p.unit_last;
    return out;
}

// ==================================================================
// Stimulus
// ==================================================================

static std::mt19937_64 rng;

static int uniform(int low, int high) {
    return std::uniform_int_distribution<int>(low, high)(rng);
}

static bool chance(double probability) {
    return std::bernoulli_distribution(probability)(rng);
}

// One field in four is drawn from the ends of its range
static int field(int low, int high) {
    if (chance(0.25)) {
        return chance(0.5) ? low : high;
    }
    return uniform(low, high);
}

static Pixel random_pixel(bool unit_last) {
    Pixel p;
    p.unit_last = unit_last;
    for (Frame &f : p.frame) {
        f.fx = field(0, 15);
        f.fy = field(0, 15);
        f.ax = field(1, 63);
        f.ay = field(1, 63);
        for (Record &r : f.terms) {
            r.a = field(0, 1023);
            r.b = field(-512, 511);
            r.c = field(0, 1023);
            r.rob = field(0, 255);
        }
        for (int j = 0; j < 3; j++) {
            for (int i = 0; i < 3; i++) {
                f.sample[j][i] = field(0, 4095);
                f.colour[j][i] = uniform(0, 2);
            }
        }
    }
    return p;
}

// ==================================================================
// Port access
// ==================================================================

static void set_wide(VlWide<5> &port, int low, int width, uint64_t value) {
    for (int bit = 0; bit < width; bit++) {
        int position = low + bit;
        uint32_t mask = 1u << (position % 32);
        if ((value >> bit) & 1) {
            port[position / 32] |= mask;
        } else {
            port[position / 32] &= ~mask;
        }
    }
}

static uint32_t get_wide(const VlWide<5> &port, int low, int width) {
    uint32_t value = 0;
    for (int bit = 0; bit < width; bit++) {
        int position = low + bit;
        value |= ((port[position / 32] >> (position % 32)) & 1u) << bit;
    }
    return value;
}

static void drive_row(Vmfsr_merge_datapath &dut, const Pixel &p, int frame, int row) {
    const Frame &f = p.frame[frame];
    dut.win_valid = 1;
    dut.win_frame = frame;
    dut.win_row = row;
    dut.win_first = frame == 0 && row == 0;
    dut.win_last = frame == 3 && row == 2;
    dut.win_unit_last = dut.win_last && p.unit_last;
    uint64_t samples = 0;
    uint32_t colours = 0;
    for (int i = 0; i < 3; i++) {
        samples |= static_cast<uint64_t>(f.sample[row][i]) << (12 * i);
        colours |= static_cast<uint32_t>(f.colour[row][i]) << (2 * i);
    }
    dut.win_sample = samples;
    dut.win_colour = colours;
    dut.win_fx = f.fx;
    dut.win_fy = f.fy;
    dut.win_ax = f.ax;
    dut.win_ay = f.ay;
    for (int k = 0; k < 4; k++) {
        const Record &r = f.terms[k];
        set_wide(dut.win_terms, 38 * k + 0, 10, static_cast<uint32_t>(r.a));
        set_wide(dut.win_terms, 38 * k + 10, 10, static_cast<uint32_t>(r.b) & 0x3ff);
        set_wide(dut.win_terms, 38 * k + 20, 10, static_cast<uint32_t>(r.c));
        set_wide(dut.win_terms, 38 * k + 30, 8, static_cast<uint32_t>(r.rob));
    }
}

// Idle rows carry random values, which the datapath must ignore
static void drive_idle(Vmfsr_merge_datapath &dut) {
    dut.win_valid = 0;
    dut.win_frame = uniform(0, 3);
    dut.win_row = uniform(0, 3);
    dut.win_first = uniform(0, 1);
    dut.win_last = uniform(0, 1);
    dut.win_unit_last = uniform(0, 1);
    dut.win_sample = rng() & 0xfffffffffull;
    dut.win_colour = uniform(0, 63);
    dut.win_fx = uniform(0, 15);
    dut.win_fy = uniform(0, 15);
    dut.win_ax = uniform(0, 63);
    dut.win_ay = uniform(0, 63);
    for (int word = 0; word < 5; word++) {
        dut.win_terms[word] = static_cast<uint32_t>(rng());
    }
}

// ==================================================================
// Test
// ==================================================================

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);

    uint64_t seed = 1;
    int pixels = 3000;
    for (int n = 1; n < argc; n++) {
        if (!std::strcmp(argv[n], "--seed") && n + 1 < argc) {
            seed = std::strtoull(argv[++n], nullptr, 0);
        } else if (!std::strcmp(argv[n], "--pixels") && n + 1 < argc) {
            pixels = std::atoi(argv[++n]);
        }
    }
    rng.seed(seed);
    build_exp_table();

    Vmfsr_merge_datapath dut;
    uint64_t cycle = 0;
    auto tick = [&]() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        cycle++;
    };

    // Reset
    dut.rst_n = 0;
    dut.out_ready = 0;
    drive_idle(dut);
    for (int n = 0; n < 4; n++) {
        tick();
    }
    dut.rst_n = 1;

    // Traffic phases: back to back with the output free, random gaps,
    // and a slow output that keeps acc_ready low for long stretches
    std::deque<Sums> expected;
    int sent = 0;
    int checked = 0;
    int errors = 0;
    int frame = 0;
    int row = 0;
    bool in_pixel = false;
    Pixel current = {};
    uint64_t last_row_cycle = 0;
    long latency = -1;
    bool held_valid = false;
    uint32_t held[5] = {};
    uint64_t timeout = static_cast<uint64_t>(pixels) * 200 + 10000;
    long refused = 0;

    while ((sent < pixels || !expected.empty()) && cycle < timeout) {
        int phase = 3 * sent / (pixels > 0 ? pixels : 1);
        double gap = phase == 1 ? 0.4 : 0.0;
        double ready = phase == 0 ? 1.0 : (phase == 1 ? 0.6 : 0.08);

        // Window row, or a gap
        bool send = false;
        if (in_pixel) {
            send = !chance(gap);
        } else if (sent > 0 && sent < pixels && phase == 0 && !dut.acc_ready) {
            refused++;
        } else if (sent < pixels && dut.acc_ready && !chance(gap)) {
            current = random_pixel((sent % 17) == 16 || sent == pixels - 1);
            in_pixel = true;
            frame = 0;
            row = 0;
            send = true;
        }
        if (send) {
            drive_row(dut, current, frame, row);
            if (frame == 3 && row == 2) {
                expected.push_back(model(current));
                in_pixel = false;
                sent++;
                last_row_cycle = cycle;
            } else if (++row == 3) {
                row = 0;
                frame++;
            }
        } else {
            drive_idle(dut);
        }

        dut.out_ready = chance(ready);
        dut.eval();

        // Output record held stable while it waits
        if (dut.out_valid && held_valid) {
            for (int word = 0; word < 5; word++) {
                if (dut.out_data[word] != held[word]) {
                    std::printf("cycle %llu: out_data changed while out_valid was held\n",
                                static_cast<unsigned long long>(cycle));
                    errors++;
                    break;
                }
            }
        }

        // Record transfer
        if (dut.out_valid && dut.out_ready) {
            if (latency < 0 && sent == 1) {
                latency = static_cast<long>(cycle - last_row_cycle);
            }
            if (expected.empty()) {
                std::printf("cycle %llu: record with none expected\n",
                            static_cast<unsigned long long>(cycle));
                errors++;
            } else {
                Sums want = expected.front();
                expected.pop_front();
                Sums got;
                for (int c = 0; c < 3; c++) {
                    got.s[c] = get_wide(dut.out_data, 28 * c, 28);
                    got.w[c] = get_wide(dut.out_data, 84 + 16 * c, 16);
                }
                got.last = dut.out_last;
                bool match = got.last == want.last;
                for (int c = 0; c < 3; c++) {
                    match = match && got.s[c] == want.s[c] && got.w[c] == want.w[c];
                }
                if (!match) {
                    if (errors < 10) {
                        std::printf("record %d: got S %u %u %u W %u %u %u last %d, "
                                    "want S %u %u %u W %u %u %u last %d\n",
                                    checked, got.s[0], got.s[1], got.s[2], got.w[0], got.w[1],
                                    got.w[2], got.last, want.s[0], want.s[1], want.s[2],
                                    want.w[0], want.w[1], want.w[2], want.last);
                    }
                    errors++;
                }
                checked++;
            }
        }
        held_valid = dut.out_valid && !dut.out_ready;
        for (int word = 0; word < 5; word++) {
            held[word] = dut.out_data[word];
        }

        tick();
    }

    std::printf("seed %llu: %d pixels sent, %d records checked, %d errors, %llu cycles\n",
                static_cast<unsigned long long>(seed), sent, checked, errors,
                static_cast<unsigned long long>(cycle));
    std::printf("win_last to out_valid: %ld cycles\n", latency);
    std::printf("samples with q < 0: %ld, in the table: %ld, beyond it: %ld\n", q_negative,
                q_in_table, q_beyond);

    // With the output always ready, acc_ready must never hold back a pixel
    if (refused != 0) {
        std::printf("FAIL: acc_ready low in %ld cycles of back-to-back traffic\n", refused);
        return 1;
    }

    if (cycle >= timeout) {
        std::printf("FAIL: timeout with %zu records outstanding\n", expected.size());
        return 1;
    }
    if (errors != 0 || checked != pixels || pixels == 0) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
