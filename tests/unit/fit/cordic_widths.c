// ----------------------------------------------------------------------
// cordic_widths.c   Exhaustive check of the CORDIC y width bound
// ----------------------------------------------------------------------
// cc -O2 -fopenmp -o cordic_widths cordic_widths.c; ./cordic_widths IN_BITS

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define ITERATIONS 16

static int signed_width(int64_t value)
{
    int bits = 1;
    while (value < -(INT64_C(1) << (bits - 1)) || value >= (INT64_C(1) << (bits - 1))) {
        bits++;
    }
    return bits;
}

// y_bits of jma_cordic_vector: signed width of y after k iterations
static int y_bits(int in_bits, int k)
{
    int bits = in_bits + 3 - k;
    if (bits < 6) {
        bits = 6;
    }
    if (bits > in_bits) {
        bits = in_bits;
    }
    return bits;
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: %s IN_BITS\n", argv[0]);
        return 2;
    }
    int in_bits = atoi(argv[1]);
    int64_t top = INT64_C(1) << (in_bits - 1);
    int64_t y_low[ITERATIONS + 1] = {0};
    int64_t y_high[ITERATIONS + 1] = {0};
    int64_t x_high = 0;

    // Every input pair through the model's iterations
    #pragma omp parallel
    {
        int64_t low[ITERATIONS + 1] = {0};
        int64_t high[ITERATIONS + 1] = {0};
        int64_t largest = 0;

        #pragma omp for schedule(dynamic, 64)
        for (int64_t x0 = -top; x0 < top; x0++) {
            for (int64_t y0 = -top; y0 < top; y0++) {
                int64_t x = x0 < 0 ? -x0 : x0;
                int64_t y = x0 < 0 ? -y0 : y0;
                for (int i = 0; i < ITERATIONS; i++) {
                    int64_t x_shift = x >> i;
                    int64_t y_shift = y >> i;
                    if (y < 0) {
                        x -= y_shift;
                        y += x_shift;
                    } else {
                        x += y_shift;
                        y -= x_shift;
                    }
                    low[i + 1] = y < low[i + 1] ? y : low[i + 1];
                    high[i + 1] = y > high[i + 1] ? y : high[i + 1];
                    largest = x > largest ? x : largest;
                }
            }
        }

        #pragma omp critical
        {
            for (int k = 1; k <= ITERATIONS; k++) {
                y_low[k] = low[k] < y_low[k] ? low[k] : y_low[k];
                y_high[k] = high[k] > y_high[k] ? high[k] : y_high[k];
            }
            x_high = largest > x_high ? largest : x_high;
        }
    }

    // Widths found against the bound
    int failed = 0;
    printf("IN_BITS %d\n k  y width  bound\n", in_bits);
    for (int k = 1; k <= ITERATIONS; k++) {
        int low_width = signed_width(y_low[k]);
        int high_width = signed_width(y_high[k]);
        int width = low_width > high_width ? low_width : high_width;
        printf("%2d  %7d  %5d%s\n", k, width, y_bits(in_bits, k), width > y_bits(in_bits, k) ? "  exceeded" : "");
        failed |= width > y_bits(in_bits, k);
    }
    printf("x below 2^%d: %s\n", in_bits + 1, x_high < (INT64_C(1) << (in_bits + 1)) ? "yes" : "no");
    failed |= x_high >= (INT64_C(1) << (in_bits + 1));
    printf("%s\n", failed ? "bound failed" : "bound holds");
    return failed;
}
