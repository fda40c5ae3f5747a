#include "hdrm_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define ROW (64 + 16 * 128 + 64)

static int plain = 0;

/* The filter of the specification, or with --plain the integer filter
   without fraction bits, which must fail. */
static void filter(const int32_t *score, int32_t *w, int count, int k)
{
    int x;

    if (!plain) {
        hdrm_row_filter(score, w, count, k);
        return;
    }
    w[0] = score[0];
    for (x = 1; x < count; x++)
        w[x] = w[x - 1] + hdrm_rnd(score[x] - w[x - 1], k);
}

/* First quad from which w stays equal to target up to the end of the row,
   or -1. */
static int settle(const int32_t *w, int count, int32_t target)
{
    int x;

    if (w[count - 1] != target)
        return -1;
    for (x = count - 1; x > 0 && w[x - 1] == target; x--)
        ;
    return x;
}

int main(int argc, char **argv)
{
    static int32_t score[ROW], w[ROW], plain_w[ROW];
    int failed = 0;
    int k, s, start, x;

    if (argc > 1 && strcmp(argv[1], "--plain") == 0)
        plain = 1;

    /* CONSTANT SCORES */
    for (k = 0; k <= 7; k++) {
        int limit = 16 << k;
        int count = limit + 64;
        int worst = 0, worst_s = 0, worst_start = 0, misses = 0;

        for (start = 0; start <= 128; start += 128) {
            for (s = 0; s <= 128; s++) {
                int length;
                score[0] = start;
                for (x = 1; x < count; x++)
                    score[x] = s;
                filter(score, w, count, k);
                length = settle(w, count, s);
                if (length < 0 || length > limit) {
                    misses++;
                    length = length < 0 ? count : length;
                }
                if (length > worst) {
                    worst = length;
                    worst_s = s;
                    worst_start = start;
                }
            }
        }
        printf("%s row_filter: k = %d, constant scores 0..128 from 128 and from 0: w = s after at most %d quads (s = %d from %d), limit %d, %d misses\n",
               misses ? "FAIL" : "PASS", k, worst, worst_s, worst_start, limit, misses);
        if (misses)
            failed = 1;
    }

    /* WIDE GHOST */
    for (k = 0; k <= 7; k++) {
        int limit = 16 << k;
        int count = 64 + limit + 64;
        int length;

        for (x = 0; x < count; x++)
            score[x] = x < 64 ? 128 : 0;
        filter(score, w, count, k);
        length = settle(w, count, 0);
        if (length >= 0)
            length -= 64;
        if (length < 0 || length > limit) {
            printf("FAIL row_filter: k = %d, wide ghost: w stops at %d, not 0, after %d quads of s = 0\n", k, w[count - 1], count - 64);
            failed = 1;
        } else {
            printf("PASS row_filter: k = %d, wide ghost: w falls from 128 to 0 in %d quads, limit %d\n", k, length, limit);
        }
    }

    /* PLAIN FILTER FOR COMPARISON */
    plain_w[0] = 128;
    for (x = 1; x < ROW; x++)
        plain_w[x] = plain_w[x - 1] + hdrm_rnd(0 - plain_w[x - 1], 4);
    printf("INFO row_filter: the integer filter w += rnd((s - w) / 16) without fraction bits stops at %d on the wide ghost (k = 4)\n",
           plain_w[ROW - 1]);

    return failed;
}
